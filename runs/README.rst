..
   ----------------------------------------------------------------------
   README.rst
   Table of the layout and sign-off runs
   ----------------------------------------------------------------------

==============
Run table
==============

Each row is a run that decided something. Setup WNS is at the slow corner and hold WNS at the
fast one; overflow is global routing's; DRC counts the router's markers and, for sign-off rows,
the KLayout deck's judged markers. Area is standard-cell area. The record of each run gives its
commit, its report lines and what it left unchecked.

======  ============  ==================  =========  ========  ========  ========  =========  ============  =================
Record  Level         Stage reached       WNS (ps)   TNS (ps)  Hold      Overflow  DRC        Area (um2)    Verdict
======  ============  ==================  =========  ========  ========  ========  =========  ============  =================
R01     nbms_slice    synthesis           +42.7      0         n/a       n/a       n/a        1,050.0       sized, 2 lanes
R01     nbms_xbar     synthesis           +56.7      0         n/a       n/a       n/a        2,513.1       sized
R01     nbms_top      synthesis           +43.1      0         n/a       n/a       n/a        605.1         sized
R02     nbms_slice    placement           +101.1     0         n/a       n/a       n/a        1,247.1       early partial
R02     nbms_xbar     placement           +80.1      0         n/a       n/a       n/a        3,002.2       early partial
R02     nbms_top      placement           +116.2     0         n/a       n/a       n/a        800.1         early fail
R03     nbms_slice    sign-off            +70.8      0         +9.5      0         0          1,380.0       SIGNOFF PASS
R04     nbms_xbar     sign-off (first)    n/a        n/a       n/a       0         0          3,378.1       FAIL: rtl, gatesim
R04     nbms_xbar     sign-off            +67.0      0         +6.1      0         0          3,378.1       SIGNOFF PASS
R05     nbms_top      sign-off (first)    n/a        n/a       n/a       0         n/a        1,353.1       FAIL: structure,
                                                                                                            crossings, sdc
R05     nbms_top      sign-off            +83.1      0         +2.3      0         15,049     1,353.1       FAIL: ir, drc,
                                                                                                            levels
R05     nbms_top      power, ir, levels   n/a        n/a       n/a       n/a       n/a        n/a           ir 8.69%,
                                                                                                            levels pass
R05     nbms_top      sign-off (grid 2)   +62.9      0         +8.4      0         52         1,305.5       FAIL: ir, drc,
                                                                                                            record
R06     all           own checks          +77.5      0         +1.4      n/a       n/a        n/a           1 miss
R07     nbms_top      power, ir, drc      n/a        n/a       n/a       0         0          n/a           drop 1.71%,
                                                                                                            DRC clean
R08     nbms_xbar     sign-off            +57.0      0         +5.7      0         0          3,458.1       SIGNOFF PASS
R08     nbms_slice    sign-off            +56.3      0         +7.7      0         0          1,393.5       SIGNOFF PASS
R08     nbms_top      sign-off            +54.3      0         +7.8      0         0          1,389.7       FAIL:
                                                                                                            crossings,
                                                                                                            record
R09     nbms_slice    sign-off (clean)    +69.9      0         +9.4      0         0          1,396.0       SIGNOFF PASS
R09     nbms_xbar     sign-off (clean)    +57.0      0         +5.7      0         0          3,458.1       SIGNOFF PASS
R09     nbms_top      sign-off (clean)    +57.9      0         +8.2      0         0          1,416.3       SIGNOFF PASS
R09     nbms_slice    ECO sign-off        +32.9      0         +9.4      0         0          1,396.0       OPEN: frozen
R09     nbms_xbar     ECO sign-off        +20.0      0         +5.7      0         0          3,458.1       OPEN: frozen
R09     nbms_top      ECO sign-off        +35.9      0         +8.2      0         0          1,416.3       OPEN: frozen,
                                                                                                            levels
R09     all           own checks          +62.7      0         +3.2      n/a       n/a        n/a           all pass
R10     nbms_xbar     layout, 0 ps hold   n/a        n/a       n/a       0         0          n/a           comparison only,
                      allowance                                                                             not kept
R10     all           timing, benches     n/a        n/a       n/a       n/a       n/a        n/a           release bars met
R11     nbms_slice    sign-off (frozen)   +69.9      0         +9.4      0         0          1,396.0       SIGNOFF PASS
R11     nbms_xbar     sign-off (frozen)   +57.0      0         +5.7      0         0          3,458.1       SIGNOFF PASS
R11     nbms_top      sign-off (frozen)   +57.9      0         +8.2      0         0          1,416.3       SIGNOFF PASS
R11     nbms_slice    ECO sign-off        +32.9      0         +9.4      0         0          1,396.0       OPEN: frozen
R11     nbms_xbar     ECO sign-off        +20.0      0         +5.7      0         0          3,458.1       OPEN: frozen
R11     nbms_top      ECO sign-off        +35.9      0         +8.2      0         0          1,416.3       OPEN: frozen,
                                                                                                            levels
R11     all           own checks          +62.7      0         +3.2      n/a       n/a        n/a           all pass
R12     nbms_slice    release             +69.9      0         +9.4      0         0          1,396.0       SIGNOFF PASS
R12     nbms_xbar     release             +57.0      0         +5.7      0         0          3,458.1       SIGNOFF PASS
R12     nbms_top      release             +57.9      0         +8.2      0         0          1,416.3       SIGNOFF PASS
R12     nbms_slice    ECO release         +32.9      0         +9.4      0         0          1,396.0       FAIL: frozen
R12     nbms_xbar     ECO release         +20.0      0         +5.7      0         0          3,458.1       FAIL: frozen
R12     nbms_top      ECO release         +35.9      0         +8.2      0         0          1,416.3       FAIL: frozen,
                                                                                                            levels
R12     all           own checks          +62.7      0         +3.2      n/a       n/a        n/a           all pass
R13     nbms_slice    1.10 GHz timing     -1.4       -1.4      +9.4      n/a       n/a        1,396.0       1 miss, port
R13     nbms_xbar     1.10 GHz timing     -14.3      -81.8     +5.7      n/a       n/a        3,458.1       24 misses, ports
R13     nbms_top      1.10 GHz timing     +17.6      0         +8.2      n/a       n/a        1,416.3       met
R14     nbms_slice    1.10 GHz round 1    +7.5       0         +7.3      0         0          1,398.3       OPEN: bench
R14     nbms_xbar     1.10 GHz round 1    -5.5       -15.9     +5.4      0         0          n/a           slack only
R14     nbms_xbar     1.10 GHz round 2    -6.3       -18.1     +5.5      0         0          n/a           slack only
R14     nbms_xbar     1.10 GHz round 3    -2.5       -6.4      +5.5      0         0          3,458.6       OPEN: slack,
                                                                                                            bench
R14     nbms_xbar     1.10 GHz round 4    -2.6       -6.7      +5.4      0         0          n/a           slack only
R14     nbms_top      1.10 GHz round 1    +27.1      0         +8.2      0         0          1,416.3       OPEN: frozen,
                                                                                                            levels, bench
R15     all           hold census         n/a        n/a       n/a       n/a       n/a        n/a           report
R16     nbms_slice    release             +69.9      0         +9.4      0         0          1,396.0       SIGNOFF PASS
R16     nbms_xbar     release             +57.0      0         +5.7      0         0          3,458.1       SIGNOFF PASS
R16     nbms_top      release             +57.9      0         +8.2      0         0          1,416.3       SIGNOFF PASS
R16     nbms_slice    ECO release         +32.9      0         +9.4      0         0          1,396.0       FAIL: frozen
R16     nbms_xbar     ECO release         +20.0      0         +5.7      0         0          3,458.1       FAIL: frozen
R16     nbms_top      ECO release         +35.9      0         +8.2      0         0          1,416.3       FAIL: frozen,
                                                                                                            levels
R16     nbms_slice    1.10 GHz release    +7.5       0         +7.3      0         0          1,398.3       FAIL: bench
R16     nbms_xbar     1.10 GHz release    -2.5       -6.4      +5.5      0         0          3,458.6       FAIL: slack,
                                                                                                            bench
R16     nbms_top      1.10 GHz release    +27.1      0         +8.2      0         0          1,416.3       FAIL: frozen,
                                                                                                            levels, bench
R16     all           own checks          +24.1      0         +3.2      n/a       n/a        n/a           all pass
R17     all           bench, 3 periods    n/a        n/a       n/a       n/a       n/a        n/a           function pass
R18     nbms_slice    release             +69.9      0         +9.4      0         0          1,396.0       SIGNOFF PASS
R18     nbms_xbar     release             +57.0      0         +5.7      0         0          3,458.1       SIGNOFF PASS
R18     nbms_top      release             +57.9      0         +8.2      0         0          1,416.3       SIGNOFF PASS
R18     nbms_slice    ECO release         +32.9      0         +9.4      0         0          1,396.0       FAIL: frozen
R18     nbms_xbar     ECO release         +20.0      0         +5.7      0         0          3,458.1       FAIL: frozen
R18     nbms_top      ECO release         +35.9      0         +8.2      0         0          1,416.3       FAIL: frozen,
                                                                                                            levels
R18     nbms_slice    1.10 GHz release    +7.5       0         +7.3      0         0          1,398.3       SIGNOFF PASS
R18     nbms_xbar     1.10 GHz release    -2.5       -6.4      +5.5      0         0          3,458.6       FAIL: slack,
                                                                                                            goals
R18     nbms_top      1.10 GHz release    +27.1      0         +8.2      0         0          1,416.3       FAIL: frozen,
                                                                                                            levels
R18     all           own checks          +24.1      0         +3.2      n/a       n/a        n/a           all pass
R19     all           hold diagnosis      n/a        n/a       n/a       n/a       n/a        n/a           report
R20     nbms_xbar     recovered, run 1    n/a        n/a       -2.9      0         0          n/a           hold miss
R20     nbms_slice    recovered, run 6    n/a        n/a       n/a       0         3          n/a           stopped in
                      (route)                                                                               route
R20     nbms_slice    recovered           +70.9      0         +9.9      0         0          1,337.5       all pass but
                                                                                                            record
R20     nbms_xbar     recovered           +64.0      0         +6.1      0         0          3,289.8       all pass but
                                                                                                            record
R20     nbms_top      recovered, run 7    n/a        n/a       n/a       0         0          n/a           flat hold +2.7
R20     nbms_top      recovered           +53.1      0         +8.0      0         0          1,272.7       all pass but
                                                                                                            levels, record
R20     all           recovered checks    +53.2      0         +8.0      n/a       n/a        n/a           all pass
R21     nbms_slice    release             +69.9      0         +9.4      0         0          1,396.0       SIGNOFF PASS
R21     nbms_xbar     release             +57.0      0         +5.7      0         0          3,458.1       SIGNOFF PASS
R21     nbms_top      release (first)     +57.9      0         +8.2      0         0          1,416.3       FAIL: levels,
                                                                                                            record
R21     nbms_top      release             +57.9      0         +8.2      0         0          1,416.3       SIGNOFF PASS
R21     nbms_slice    ECO release         +32.9      0         +9.4      0         0          1,396.0       FAIL: frozen
R21     nbms_xbar     ECO release         +20.0      0         +5.7      0         0          3,458.1       FAIL: frozen
R21     nbms_top      ECO release         +35.9      0         +8.2      0         0          1,416.3       FAIL: frozen,
                                                                                                            levels
R21     nbms_slice    1.10 GHz release    +7.5       0         +7.3      0         0          1,398.3       SIGNOFF PASS
R21     nbms_xbar     1.10 GHz release    -2.5       -6.4      +5.5      0         0          3,458.6       FAIL: slack,
                                                                                                            goals
R21     nbms_top      1.10 GHz release    +27.1      0         +8.2      0         0          1,416.3       FAIL: frozen,
                                                                                                            levels
R21     nbms_slice    recovered release   +70.9      0         +9.9      0         0          1,337.5       SIGNOFF PASS
R21     nbms_xbar     recovered release   +64.0      0         +6.1      0         0          3,289.8       SIGNOFF PASS
R21     nbms_top      recovered release   +53.1      0         +8.0      0         0          1,272.7       SIGNOFF PASS
R21     all           own checks          +24.1      0         +3.2      n/a       n/a        n/a           all pass
R21     all           make release        n/a        n/a       n/a       n/a       n/a        n/a           verdicts as
                                                                                                            above
R22     nbms_xbar     grade, run 1 tree   +21.6      0         +10.0     n/a       n/a        3,384.7       gate enables
                                                                                                            under 40 ps
R22     nbms_slice    grade, run 1        +60.2      0         +9.5      0         0          1,335.2       FAIL: power, ir
                                                                                                            (adder 0.0)
R22     nbms_xbar     grade, run 2 grt    +34.0      0         +9.7      0         n/a        3,405.1       gate enables
                                                                                                            under 40 ps
R22     nbms_xbar     grade, run 3        +49.6      0         +8.6      0         0          3,361.6       FAIL: equiv,
                                                                                                            rtl, gatesim,
                                                                                                            power, ir
R22     nbms_slice    grade, run 4        +60.2      0         +9.5      0         0          1,335.2       SIGNOFF PASS
R22     nbms_xbar     grade, run 4        +49.6      0         +8.6      0         0          3,361.6       SIGNOFF PASS
R22     nbms_top      grade, run 4        +57.1      0         +6.8      0         0          1,272.3       SIGNOFF PASS
R22     all           grade run 4 flat    +59.1      0         +5.9      n/a       n/a        n/a           losses above
                                                                                                            margins
R22     nbms_slice    grade, run 5        +50.0      0         +10.1     0         0          1,344.2       SIGNOFF PASS
R22     nbms_xbar     grade, run 5        +55.0      0         +8.1      0         0          3,362.4       SIGNOFF PASS
R22     nbms_top      grade, run 5        +54.3      0         +11.4     0         0          1,278.7       SIGNOFF PASS
R22     all           grade run 5 flat    +58.9      0         +0.2      n/a       n/a        n/a           flat hold under
                                                                                                            +3.2 ps
R22     nbms_top      grade, run 6        +59.8      0         +12.4     0         n/a        n/a           slack passes
R22     all           grade run 6 checks  +63.0      0         +8.1      n/a       n/a        n/a           all pass
R23     all           make signoff        n/a        n/a       n/a       n/a       n/a        n/a           fifteen runs,
                                                                                                            checks pass
R23     nbms_slice    grade release       +50.0      0         +10.1     0         0          1,344.2       SIGNOFF PASS
R23     nbms_xbar     grade release       +55.0      0         +8.1      0         0          3,362.4       SIGNOFF PASS
R23     nbms_top      grade release       +59.8      0         +12.4     0         0          1,283.7       SIGNOFF PASS
R23     all           grade checks        +63.0      0         +8.1      n/a       n/a        n/a           all pass
R23     all           make release        n/a        n/a       n/a       n/a       n/a        n/a           ten PASS, five
                                                                                                            FAIL at pending
R24     all           one flow, rebuilds  n/a        n/a       n/a       n/a       n/a        n/a           DEF, GDS equal
                                                                                                            R23's
R24     all           own checks          +24.1      0         +3.2      n/a       n/a        n/a           all pass
R24     all           make signoff        n/a        n/a       n/a       n/a       n/a        n/a           verdicts of R23
R24     all           make release        n/a        n/a       n/a       n/a       n/a        n/a           ten PASS, five
                                                                                                            FAIL at pending
R25     nbms_top      recovered grt, 1st  +22.0      0         -1.4      0         n/a        n/a           stage FAIL: hold
R25     nbms_top      recovered, 28 ps    +25.2      0         +6.8      0         0          n/a           layout passes
R25     all           first start         n/a        n/a       n/a       n/a       n/a        n/a           FAIL: design,
                                                                                                            13 bench runs
R25     nbms_top      base sign-off       +63.1      0         +7.0      0         0          1,352.4       SIGNOFF PASS
R25     nbms_top      recovered sign-off  +78.2      0         +5.4      0         0          1,308.8       SIGNOFF PASS
R25     nbms_top      grade sign-off      +58.5      0         +12.8     0         0          1,297.6       SIGNOFF PASS
R25     all           own checks          +24.1      0         +4.8      n/a       n/a        n/a           all pass
R25     all           make signoff        n/a        n/a       n/a       n/a       n/a        n/a           verdicts of R24
R25     all           make release        n/a        n/a       n/a       n/a       n/a        n/a           ten PASS, five
                                                                                                            FAIL at pending
======  ============  ==================  =========  ========  ========  ========  =========  ============  =================

``signoff.csv`` holds the figures of the last whole run of each level, written by sign-off's
``--record`` for its record check.
