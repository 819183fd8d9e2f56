#!/bin/sh
# ----------------------------------------------------------------------------
# record_picture.sh
# Layout picture of a run record, 720 pixels wide
# ----------------------------------------------------------------------------

# record_picture.sh BUILT_PNG RECORD_PNG
set -eu
magick "$1" -resize 720x -colors 256 -set comment "written by scripts/record_picture.sh from $1" "$2"
