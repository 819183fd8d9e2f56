..
   ----------------------------------------------------------------------
   plan.rst
   Specification, floorplan and clocking of Sylph-NBMS
   ----------------------------------------------------------------------

========================
Sylph-NBMS specification
========================

--------
1 Design
--------

Sylph-NBMS is the nonbinary LDPC message store of a disk read-channel SoC. It sits between the read
channel's soft detector and the nonbinary LDPC decoder, and keeps one codeword of up to 8,192 GF(32)
symbols across global iterations. Each symbol has a detector vector D and an accumulated extrinsic
vector E, both truncated to the four most likely symbols. The decoder reads merge(D, E) and writes
extrinsic messages, which are merged into E in the slice that holds the symbol. The detector
converter loads D from bit LLRs and returns E to the detector as bit LLRs.

The block is built on ASAP7 and closed at 1.02 GHz. The routed database is then raised to 1.06 GHz
by timing ECO rounds, and both revisions ship. A third revision, a 1.10 GHz speed grade, is made
from the same frozen databases under the same rules. The ports and registers are specified in the
Sylph-NBMS interface specification, and the use of the block in the SoC is described in the
Sylph-NBMS integration notes.

The design has three sign-off levels. Each level is a module of the same name, and the two
partitions are hardened blocks instantiated without parameter overrides. The levels are listed
below with the first size estimate and the measured sizes of the clean sign-off run R09. Routed
cells leave out taps and fill and include the macros.

+----------------+---------------+---------------------------------------+--------+----------+-------------+--------+
| Level          | Instances     | Contents                              | Signal | First    | Synthesized | Routed |
|                |               |                                       | layers | estimate | (R09)       | (R09)  |
+================+===============+=======================================+========+==========+=============+========+
| ``nbms_slice`` | ``u_slice_0`` | merge lanes, two 256x128 SRAMs of D,  | M1 to  | 20,000   | 7,033       | 8,954  |
|                | to            | four 256x64 SRAMs of E, D gathering   | M5     |          |             |        |
|                | ``u_slice_3`` |                                       |        |          |             |        |
+----------------+---------------+---------------------------------------+--------+----------+-------------+--------+
| ``nbms_xbar``  | ``u_xbar``    | batch queue, lane issue logic, GF(32) | M1 to  | 20,000   | 16,063      | 23,856 |
|                |               | multipliers in both directions, error | M6     |          |             |        |
|                |               | checks                                |        |          |             |        |
+----------------+---------------+---------------------------------------+--------+----------+-------------+--------+
| ``nbms_top``   | top           | detector converter, sweep sequencer,  | M1 to  | 12,000   | 3,806       | 11,784 |
|                |               | AHB-Lite registers, clock-domain      | M7     |          |             |        |
|                |               | crossing, reset synchronizer, port    |        |          |             |        |
|                |               | buffers, clock root                   |        |          |             |        |
+----------------+---------------+---------------------------------------+--------+----------+-------------+--------+

The block holds 71,427 standard cells as routed, with eight 256x128 and sixteen 256x64 SRAMs, and
11,696 tap cells. The first estimate was 112,000 cells as placed. M8 and M9 carry power only. The
top's routed count includes its five partition instances and about 8,000 cells that layout adds to
it. By instance name in the routed database of R09 they are 3,552 slew and 121 wire-length
repeaters, 2,038 hold buffers, 1,030 timing repair buffers and 1,024 port buffers.

The first estimate gave each level a round figure before the merge and the SRAM interface were
designed. The slice came out at 7,033 cells synthesized, under half of it, because its storage is
in the SRAMs and its logic is narrow. The symbols have 5 bits and a truncated vector holds four
entries, so a merge of two vectors is about 1,060 cells of combinational logic (a sum of 525, a rank
of 310 and a selection of 225). A hierarchical synthesis of the slice, run for this breakdown only,
gives each merge lane 2,536 cells, 544 of them flops, and the slice's own logic 2,427 cells, 882 of
them flops. Of those flops, 581 form the SRAM interface (write data, addresses and enables of the D
and E macros, and the clear sweep) and 258 the D gather with its converter port. The rest of the
slice's own logic is the multiplexers in front of these registers. The flat synthesis of sign-off
shares logic between the lanes and the slice and ends 7% smaller. No logic was added to reach the
estimate, and none was removed.

The number of merge lanes in a slice is ``LANES`` in ``nbms_pkg``. It is 2 as planned, and 1 is the
accepted fallback if the first synthesis shows the slice too large. A lane serves reads as well as
writebacks, so at one lane both rates fall to four a cycle (interface specification, section 13).

----------
2 Memories
----------

The vector format, the merge and the field arithmetic are given in the interface specification,
sections 3 to 5, and the symbol address map in its section 6. Inside a slice the local address is
``la = a[12:2]``, and the memory group ``g = la[0]`` is the lane when ``LANES`` is 2. The SRAMs of a
group are mapped as follows.

+-------+------------------+---------+----------------+--------------+-----------------------------+
| Store | SRAM instance    | Macro   | Vectors a word | Word address | Position p, bits 32p+31:32p |
+=======+==================+=========+================+==============+=============================+
| D     | ``u_d_ram_g``    | 256x128 | 4              | ``la[10:3]`` | ``la[2:1]``                 |
+-------+------------------+---------+----------------+--------------+-----------------------------+
| E     | ``u_e_ram_g_b``, | 256x64  | 2              | ``la[9:2]``  | ``la[10]``                  |
|       | b = ``la[1]``    |         |                |              |                             |
+-------+------------------+---------+----------------+--------------+-----------------------------+

Each group holds 1,024 D vectors and 1,024 E vectors, and the eight groups of the four slices hold
8,192 of each. Each SRAM stands behind a wrapper (``nbms_sram_256x128``, ``nbms_sram_256x64``) whose
macro instance is ``u_ram``.

The two vectors of an E word belong to symbols 4,096 addresses apart, so a sequential schedule never
has both inside the hazard window. The four vectors of a D word belong to symbols 8 addresses apart
and arrive on different beats of the detector pass. Each group therefore gathers them in a register
and writes the word when position 3 arrives. At the end of the pass the sequencer pulses
``ctl_flush``, and each partly gathered word is written with EMPTY in its unfilled positions, so
that no symbol keeps the previous codeword's D.

-----------------
3 Decode pipeline
-----------------

Each crossbar lane takes one operation a cycle from the batch queue, a read or a write. A issued
operation never stalls, so all lanes have the same fixed latency. The table counts rising edges of
``core_clk`` with the request handshake at edge 0.

====  ===========================================  ========================================
Edge  Read request                                 Write message
====  ===========================================  ========================================
0     batch queue register                         batch queue register, error checks
1     lane issue register (issue)                  inverse multiply, lane issue register
                                                   (issue)
2     slice input register (``lane_`` pins)        slice input register
3     D and E SRAM read                            E SRAM read
4, 5  merge stages                                 merge stages
6     slice output register (``lane_rsp_`` pins)   merge result register
7     crossbar return register                     E write register
8     multiply, port register (``dec_rsp_`` pins)  E SRAM write
9     decoder samples the response                 none
====  ===========================================  ========================================

The slice reads E at issue plus 2 and writes it at issue plus 7. The bank rule and the hazard
rule of the interface specification, section 9.2, follow from these two offsets. The bank rule keeps
a read of a single-port E SRAM off the edge at which that SRAM is written, and the hazard rule keeps
a request from reading a symbol or an E word that a write in flight has not yet stored. Because the
distance of 5 between the E read and the E write is odd, writes whose banks alternate message by
message never meet the bank rule. Any change to the pipeline must keep this distance odd.

The sort in the merge sets the lane depth. It orders up to eight candidate sums, and its compare,
add and sort are spread over the stages that end at edges 4, 5 and 6. The ordering of this pipeline
and of the request path in front of it is model-checked as the Sylph-NBMS protocol model describes.

-----------------------------
4 Detector pass and sequencer
-----------------------------

The sweep sequencer runs one phase at a time (interface specification, section 7). It latches the
codeword length N from the LENGTH register at the start of a detector pass or a decode phase, opens
the ports of that phase, and at its end closes them and drains every accepted request. It drives
``ctl_decode`` and ``ctl_length`` to the crossbar, and ``ctl_clear_valid``, ``ctl_clear_word`` and
``ctl_flush`` to the slices.

In a detector pass the converter turns ten bit LLRs into two symbol vectors a beat and writes them
to D, and it marginalizes E into ten bit LLRs for the detector. Consecutive symbols lie in different
slices, so each slice receives one D write and one E read every two beats on average. The converter
reaches each slice over a separate ``conv_`` port, which takes one D write and one E read a cycle.
The slice answers an E read two edges after its input register samples it, and the converter sends E
reads ahead of the output so that output beats are continuous while the detector is ready.

--------------------------
5 Clocks, resets and modes
--------------------------

The block has two clocks, which are asynchronous to each other. The SDC uses the names below.

+----------------+----------------+-------------------+------------+-------------------------------+
| Clock          | Port           | Mode func         | Mode shift | Domain                        |
+================+================+===================+============+===============================+
| ``core_clk``   | ``core_clk``   | 980.39 ps (943.40 | 10 ns      | all logic but the register    |
|                |                | ps and 909.09 ps  |            | block                         |
|                |                | after ECO)        |            |                               |
+----------------+----------------+-------------------+------------+-------------------------------+
| ``fabric_clk`` | ``fabric_clk`` | 4.000 ns          | 10 ns      | AHB-Lite register block       |
|                |                |                   |            | (HCLK)                        |
+----------------+----------------+-------------------+------------+-------------------------------+

Setup uncertainty is 30 ps and hold uncertainty 8 ps in both modes, with 5% OCV on cells and nets.
Setup is closed at SS, 0.63 V and 100 C, and hold at the slow and the fast corner.

Commands cross from the fabric to the core by a four-phase handshake. The fabric holds the command
code and the length while its request is high, and the core takes them once its two-flop
synchronizer shows the request. Status returns through two-flop synchronizers of values that the
core holds, which are the phase, the four sticky error bits, core-in-reset and the acknowledge, and
two event toggles. The core flips one at every phase end and the other at every setting of a sticky
bit, so the register block raises DONE and ERROR for an event even where the level that shows it
lasts less than one ``fabric_clk`` cycle.

The core reset ``core_rst_n`` is asynchronous at the pin, and both of its edges pass through
``nbms_reset_sync``, two flops on ``core_clk`` without a reset of their own. The synchronizer output
is the synchronous reset of the top's core registers and the ``rst_n`` input of each partition,
which registers it once inside. While that output is low it also forces every decoder and detector
ready and valid output low at the top. Those outputs therefore change only at a ``core_clk`` edge,
and they close at the edge before the logic behind them takes the reset, so no port handshakes while
that logic is in reset. An asynchronous assertion would cut ready or valid inside the setup window
of the decoder or detector, whose registers could then disagree about a handshake. The register
block takes ``ahb_hresetn`` directly as its synchronous reset, because AHB-Lite releases HRESETn on
a clock edge and the first transfer after it must be captured. Registers that hold control state
(valid bits, counters, phase and handshake state, SRAM enables) have a synchronous reset, because no
ASAP7 scan flop has an asynchronous one. Wide data registers have none, and every output that they
feed is qualified by a reset control bit. No flop of the design has an asynchronous reset.

The two modes hold the test inputs as follows.

=====  ===========  =============  ====================================
Mode   ``scan_en``  ``test_mode``  Use
=====  ===========  =============  ====================================
func   0            0              operation
shift  1            1              scan shift at 100 MHz on both clocks
=====  ===========  =============  ====================================

With ``test_mode`` at 1 the reset synchronizer passes the pin straight through, so the tester
controls the core reset.

5.1 Timing exceptions
~~~~~~~~~~~~~~~~~~~~~

The partitions' constraints have no path exceptions, and sign-off's two exceptions for each of them
are the case analyses that hold ``scan_en`` and ``scan_in`` at 0 in functional mode. The top's
functional SDC holds six path exceptions and its shift SDC four. With the four case analyses of
``test_mode``, ``scan_en`` and ``scan_in``, sign-off counts 14 exceptions, and 3,116 excepted
endpoints, which is the sum over the ten path exceptions of the endpoints that each covers (R25).
The table lists them.

=====  ===============================================  ===========  ==========================
Mode   Exception                                        Endpoints    Reason
=====  ===============================================  ===========  ==========================
func   ``set_max_delay`` from ``core_rst_n``            186          asynchronous pin, bounded
                                                                     to one core period
func   ``set_false_path -hold`` from ``core_rst_n``     186          asynchronous pin
func   ``set_max_delay`` core to fabric                 12           status synchronizers
func   ``set_max_delay`` fabric to core                 18           command synchronizers
func   ``set_false_path -hold`` core to fabric          12           status synchronizers
func   ``set_false_path -hold`` fabric to core          18           command synchronizers
shift  ``set_max_delay`` core to fabric                 117          12 synchronizers, 105
                                                                     scan-enable pins
shift  ``set_max_delay`` fabric to core                 1,225        18 synchronizers, 1,207
                                                                     scan-enable pins
shift  ``set_false_path -hold`` core to fabric          117          as above
shift  ``set_false_path -hold`` fabric to core          1,225        as above
=====  ===============================================  ===========  ==========================

Of the reset's 186 endpoints, one is the synchronizer's first stage, for which the exceptions are
written. The other 185 are the synchronous resets of the top's core registers, the reset-driven
decoder outputs and the partitions' ``rst_n`` pins, reached through the test-mode bypass of the
synchronizer. Synthesis merges the bypass multiplexer into one OA222 cell whose function is
(``test_mode`` | ``rst_pin_n``) & (NOT ``test_mode`` | ``stage2_q``) & (``rst_pin_n`` |
``stage2_q``). Case analysis holds ``test_mode`` at 0 in functional mode, but the third term keeps
the pin's input timed. With ``test_mode`` at 0 the cell gives ``stage2_q`` exactly, so functional
mode never takes the path, and the equivalence proof of the netlist against the RTL, where the
bypass is ``test_mode ? rst_pin_n : stage2_q``, covers the cell. On these endpoints the maximum
delay bounds the path as the single-cycle check would, and the false hold check removes a check of
a path that can't occur. In shift mode the pin reaches the same 185 endpoints for real and is timed
without an exception.

In shift mode the scan enable has an input delay on each clock, so that each domain's flops are
timed against their own clock. The copy on the other domain's clock reaches the 1,299 scan-enable
pins of that domain, and these paths fall under the clock-crossing exceptions. Each of these pins
is also timed for setup and hold by its own domain's copy, so the other copy needs only the bound
that sign-off asks of every path between the clocks. An attempt to narrow the crossing exceptions
to the two domains' registers left these paths without a bound, which sign-off's constrained check
failed, so the exceptions name the clocks.

5.2 Decoder input hold allowance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The crossbar's constraints give its decoder inputs a minimum input delay of -20 ps, so that the
crossbar pads these inputs for hold itself and the top needs no hold buffers in the strip. The
measured clock arrivals at the fast corner in the routed databases of R09 show why. The top launches
the decoder inputs from its reference register for port budgets, which its tree clocks 219.3 ps
after the clock root. Its tree reaches the crossbar's clock pin at 131.8 ps, and the crossbar's own
tree takes 112.8 ps more to the batch queue's registers, which capture the inputs behind their clock
gates, so they are clocked at 244.6 ps. The data therefore leaves 25.3 ps before the capturing edge,
less about 10 ps of port buffer. Timed alone, the crossbar counts its inputs from its own reference
register, which its tree clocks 19.7 ps before the batch queue's registers. Without an allowance,
the top would be left with about 2 ps of hold slack on these inputs, less than the 6 ps by which
flat timing can read a block's hold worse than the block's own run. With the allowance the top's
worst decoder-input hold slack is 22.4 ps at the fast corner.

The allowance costs the crossbar 1,019 hold buffers on its decoder inputs, 2,138 against 1,119, and
1,226 of its 5,183 hold buffers in all. These counts compare the routed crossbar of R09 with a layout
of the crossbar with the allowance at 0 ps, run for this comparison only. The same buffers take
183 ps of the crossbar's worst setup path at 943.40 ps (R10). By these arrivals an allowance
of about -10 ps would keep the 6 ps margin at the top, which is an estimate that no run has checked.
The allowance stays at -20 ps in the released revisions, since their layouts are frozen.

The recovered layout (section 12.3) derives its allowance from the routed base layout instead of
the arrivals alone. Its flat timing at the fast corner was compared, endpoint by endpoint, with the
crossbar's own timing of the same decoder-input registers (R19). Flat timing reads every one of
them at least 12.2 ps better than the crossbar alone, and the median 22.5 ps better, because the
crossbar's own run launches the inputs 20 ps before its reference register. The allowance may
therefore rise by 12.2 - 6 = 6.2 ps and still leave 6 ps at the top for an endpoint that the
crossbar closes at 0 ps. The recovered crossbar uses -14 ps.

This derivation rests on flat timing. The top's own sign-off times the crossbar by its views, which
in the base layout read these inputs only about 10.2 ps better than the crossbar alone (design
review RL-2), so by the top's own timing such an endpoint keeps about 4.2 ps rather than 6 ps. The
recovered layout is therefore judged by both. Flat timing reads its decoder-input registers at
least 7.2 ps better than the crossbar alone, with a median of 17.2 ps, and their least flat slack is
27.7 ps. The top's sign-off, by the views, meets hold with 8.0 ps on every path (R20).

-----------------------
6 Scan and clock gating
-----------------------

Full scan uses SDFH flops, whose chains invert at each stage. The flops are swapped after the
floorplan and stitched by location after a first global placement. Each partition has four chains,
and the top has four, three in the core domain and one in the fabric domain. This gives the 24
chains of the top ports, which the integration notes list in section 6. A chain never mixes clock
domains and never ends on the first stage of a synchronizer.

The recovered layout keeps each chain's flops, ports and length, and takes them again once the clock
tree stands, leaf clock net by leaf clock net. The nets follow the mean place of their flops in the
placed chain, and each net's flops keep their placed order. A hop inside one leaf net shares its
whole clock path, so the derate of the two branches and their skew no longer reach it. The chains
then cross 27 to 67 leaf nets each in the core domain, and the top's fabric chain crosses 5 (R20).

Clock gates are ICGx1 cells behind ``nbms_clock_gate``, with the test enable on ``scan_en``, so that
gated registers shift in scan mode. In the 1.10 GHz grade the batch queue's gates sit two buffers down
their branches, with copies at each leaf buffer (section 12.4). Each SRAM clock pin is tapped from the clock tree ahead of the
register leaves, at least 55 ps before the registers at the fast corner and about 100 ps before them
at the slow one (section 11.6).

-----------
7 Floorplan
-----------

7.1 Outline
~~~~~~~~~~~

The outline is an L, a rectangle of 303.264 x 196.200 um with its northeast corner notched out by a
third of the width (101.088 um) and 40% of the height (78.480 um). The soft detector sits in the
notch, beside the analog front end. The outline was first sized from the cell-area estimates and
then from the first synthesis, as section 11 derives it, and is frozen as section 12.1 states. The
floorplan scripts hold the frozen die and core boxes, the notch and the partition places as numbers.

7.2 Partitions
~~~~~~~~~~~~~~

The partitions stand in two rows with the bus spine between them. They are listed from west to east.

+--------+-------------------------+--------------+---------------------------+--------------------+
| Row    | Partition or region     | Size (um)    | Orientation               | Port edge          |
+========+=========================+==============+===========================+====================+
| north  | ``u_slice_0``, above    | 93.3 x 90.7  | mirrored about the x axis | south              |
|        | ``u_xbar``              |              |                           |                    |
+--------+-------------------------+--------------+---------------------------+--------------------+
| north  | ``u_slice_1``           | 93.3 x 90.7  | mirrored about the x axis | south              |
+--------+-------------------------+--------------+---------------------------+--------------------+
| middle | bus spine               | 12 high      | none                      | none               |
+--------+-------------------------+--------------+---------------------------+--------------------+
| south  | west buffer strip (top  | 6.3 wide     | none                      | none               |
|        | rows)                   |              |                           |                    |
+--------+-------------------------+--------------+---------------------------+--------------------+
| south  | ``u_xbar``              | 75.6 x 90.7  | as drawn                  | west (decoder),    |
|        |                         |              |                           | north (all others) |
+--------+-------------------------+--------------+---------------------------+--------------------+
| south  | ``u_slice_2``           | 93.3 x 90.7  | as drawn                  | north              |
+--------+-------------------------+--------------+---------------------------+--------------------+
| south  | ``u_slice_3``           | 93.3 x 90.7  | as drawn                  | north              |
+--------+-------------------------+--------------+---------------------------+--------------------+
| south  | top logic region, under | 27.2 wide    | none                      | none               |
|        | the notch               |              |                           |                    |
+--------+-------------------------+--------------+---------------------------+--------------------+

Every slice faces its port edge to the spine. The spine carries the lane buses from the crossbar in
the west and the ``conv_`` buses from the converter at the notch's inner corner, and holds their
repeaters, since there are no cell sites over the partitions. No channel between partitions is wider
than 12 um. Top wires may run over the slices on M6 and M7 and over the crossbar on M7.

The 840 decoder signals reach the crossbar's west edge through a strip of top rows about 6 um wide
between the west die edge and the crossbar. The strip holds the top buffers that sign-off requires
at each port. The detector pins stand on the two notch edges next to the converter, and the
AHB-Lite, clock, reset and scan pins on the south edge under the notch. The integration notes,
section 7, list the pin edges with their counts.

7.3 Inside a slice
~~~~~~~~~~~~~~~~~~

Each slice holds two facing pairs of SRAMs, D and E of one lane together, with the lane's logic
between the two sides of a pair. The macros have all their pins on one edge, on M4, and each macro
faces its pins to its lane. From west to east a slice holds ``u_d_ram_0``, lane 0, the stacked
``u_e_ram_0_0`` and ``u_e_ram_0_1``, then ``u_d_ram_1``, lane 1, and the stacked ``u_e_ram_1_0`` and
``u_e_ram_1_1``. The E stack of lane 0 stands back to back with ``u_d_ram_1``. All macros sit flush
with the core edge opposite the port edge, and a strip 5.64 um deep along the port edge holds
the boundary registers and the logic that the lanes share.

7.4 Inside the crossbar
~~~~~~~~~~~~~~~~~~~~~~~

The crossbar has pins on two edges only, the 840 decoder pins on the west edge and 653 pins on the
north edge (624 of them ``lane_``), and none on the east or south edges. Its placement follows the
pins, so the cells crowd toward the west edge and the south and east edges stay nearly empty. The
figures below were measured on the routed crossbar of release 1.0 (R12) on a grid of 10 um bins,
taps and fillers left out.

========================================================  ==============  ===========
Figure                                                    Measured        Even spread
========================================================  ==============  ===========
Cell area over row area, whole core                       51.8%           51.8%
Cell area over row area, north-west and north-east        63.2%, 50.2%    51.8%
quarters
Cell area over row area, south-west and south-east        55.8%, 37.8%    51.8%
quarters
Densest bin (west edge, y = 20 to 30 um)                  84.3%           about 52%
Bins under 10%                                            12 of 72        none
Share of cell area within 20 um of the west edge          33.4%           26.8%
Share of cell area within 20 um of the north edge         23.2%           22.3%
Routed wire                                               131.2 mm        not measured
========================================================  ==============  ===========

The empty part is a band about 20 um tall along the south edge and a strip about 5 um wide along
the east edge, 870 um2 or 13% of the core. The north edge is not crowded. The placement ran at a
target density of 0.60, so it used about three quarters of the core, and the clock tree and the
5,183 hold buffers (421 um2) were then added inside that area, which raised the densest bins from
63% after placement to 84% in the routed layout. The crowding costs routing room, not wire length.
The most congested global-route cell, at 104% of its capacity, lies at the west edge near (10, 80)
um, and the cells in the 80 to 85% bins leave the fewest free sites for a timing ECO at the decoder
inputs. An estimate that spreads the cells evenly with the pins held gives 15 to 33% more wire, most
of it on the decoder nets, so a more even spread would ease the west edge at a cost in wire length.
No placement with another density target was run. The outline is frozen, so the uneven spread stays
and is listed among the open items.

7.5 Layers
~~~~~~~~~~

The routing layers of each level are listed below.

==============  =============  =====================================
Level           Signal layers  Power layers
==============  =============  =====================================
``nbms_slice``  M1 to M5       rails and M5 straps
``nbms_xbar``   M1 to M6       rails and M6 straps
``nbms_top``    M1 to M7       rails, straps, and the M8 and M9 mesh
==============  =============  =====================================

-------
8 Power
-------

The top has an M8 and M9 mesh over the whole L. It is fed from the SoC's flip-chip bump array at the
points that the top's sign-off configuration lists as ``power.sources``, on the straps under each
bump, and not from every strap end. Each rail has a bump every 43.2 um in x and y, and each 14 um
pad covers three M9 straps of its net. The mesh straps are 1.6 um wide, a VDD and VSS pair every
5.4 um on each layer, so every slice strap meets a via stack every 5.4 um. Via stacks drop from the
mesh onto the slices' M5 straps, the crossbar's M6 straps and the top rows. M6 and M7 in each stack
onto M5 are split into one pad a cut, because a stack under a 1.6 um strap would otherwise exceed
M6's 0.64 um width limit, and about ten stacked cuts then carry each stack's current (R07). In a
slice the M5 straps cross the SRAMs' M4 supply pins. The
static drop limit of 3% per rail is split as 2.0% for the top and 1.0% inside each partition
(section 11.7).

The SRAM's Liberty gives about 2.9 mW a macro at 1.02 GHz (estimate, from a typical-only model).
Each SRAM must count at least 3.0 mW in the drop run. Sign-off adds ``power.macro_mw`` to the
Liberty figure, so the slice's configuration sets ``power.macro_mw`` to any shortfall below 3.0 mW
that the run's instance power shows.

------------------------------
9 Timing plan and ECO headroom
------------------------------

Each partition port is registered right behind its pin, so a path between levels runs from a
register to a register across the top, which owns the wire. Timing is closed in both modes at the
slow and the fast corner, with extracted parasitics, 5% OCV and the uncertainties of section 5.

Before the RTL is frozen, the worst setup slack after placement at the slow corner, with scan flops,
clock gates, OCV and uncertainty in, must be within 5% of the period, so no worse than -49 ps.

The 1.06 GHz revision takes 36.99 ps off each core path (980.39 ps to 943.40 ps). It is reached in
ECO rounds on the routed 1.02 GHz database, in which the RTL, outlines, pins, macro placement,
partition port budgets and clock tree structure stay frozen. A round may resize cells, swap Vt, add
buffers and move cells, up to 3% of each partition's instances, and adds no flops. Each round is
proved equivalent to the frozen RTL and signed off again. To leave room for the rounds, the 1.02 GHz
layout is repaired with a setup margin of at least 40 ps at each stage and closed with SLVT below
20% of the cells at every level, against the limit of 35%. At freeze the routed endpoints with less
than 37 ps of setup slack are counted per level and compared with the 3% budget (section 11.8).

The 1.10 GHz speed grade takes 71.30 ps off each core path (909.09 ps) under the same rules, from
the same frozen databases, with the top's detector and decoder budgets at 318 and 409 ps. The
partitions' budgets stay in ps, so a partition's port path loses the whole 71.30 ps. A level that
three well-founded rounds leave short stays listed with its best figure.

---------------
10 Verification
---------------

The specification, the SystemVerilog reference model and the protocol model come before the RTL. The
self-checking top-level testbench is written from the interface specification and tests the
partitions where they stand. Its workload run prints the figures below as ``FIGURE name value``, and
sign-off holds them to their bounds. Spans count inclusively, from the first edge to the last.

+--------------------------+---------------------------------------------------------------+-------+
| Figure                   | Measured as                                                   | Bound |
+==========================+===============================================================+=======+
| ``edge_write_cycles``    | first to last handshake of 24,576 write messages, port p      | 3,072 |
|                          | writing addresses p + 8m without contention                   |       |
+--------------------------+---------------------------------------------------------------+-------+
| ``edge_read_cycles``     | the same for 24,576 reads                                     | 3,072 |
+--------------------------+---------------------------------------------------------------+-------+
| ``read_latency_cycles``  | longest time from handshake to sampled response in that read  | 12    |
|                          | sweep, in edges                                               |       |
+--------------------------+---------------------------------------------------------------+-------+
| ``merge_visible_cycles`` | least spacing from a write handshake to a read handshake of   | 9     |
|                          | its symbol at which the read returns at the uncontended       |       |
|                          | latency with the merge in it                                  |       |
+--------------------------+---------------------------------------------------------------+-------+
| ``detector_in_cycles``   | first to last ``det_in`` beat of one 8,192-symbol pass        | 4,096 |
+--------------------------+---------------------------------------------------------------+-------+
| ``detector_out_cycles``  | first to last ``det_out`` beat of the same pass               | 4,096 |
+--------------------------+---------------------------------------------------------------+-------+

The workload includes idle cycles in its sweeps and a codeword shorter than 8,192 symbols. The other
bench runs are visibility, contention, random, core_reset, ahb_reset, command_reset, registers,
errors and command_status. The protocol models run with ``make model``, outside CI.

----------------------------------
11 Derivation of sizes and margins
----------------------------------

11.1 Partition outlines
~~~~~~~~~~~~~~~~~~~~~~~

Utilization is standard-cell area over the core area less the macros' area, and its targets are
measured on the routed database. Each register grows by 0.0729 um2 when it becomes a scan flop,
and cell area then grows further up to the routed database, with taps, the clock tree, and hold
and repair buffers. The outlines were first sized from estimated cell areas with 15% growth, as
the table shows.

+----------------+-----------+--------------+--------------+----------------+-------------+--------+
| Partition      | Cell area | After growth | Outline (um) | Area less      | Utilization | Target |
|                | (first    |              |              | macros         |             |        |
|                | estimate) |              |              |                |             |        |
+================+===========+==============+==============+================+=============+========+
| ``nbms_slice`` | 2,800 um2 | 3,220 um2    | 111 x 105    | 11,655 - 5,618 | 53.3%       | 54%    |
|                |           |              |              | = 6,037 um2    |             |        |
+----------------+-----------+--------------+--------------+----------------+-------------+--------+
| ``nbms_xbar``  | 2,400 um2 | 2,760 um2    | 54 x 98      | 5,292 um2      | 52.2%       | 52%    |
+----------------+-----------+--------------+--------------+----------------+-------------+--------+

The outlines were then sized again from the first synthesis (R01) with the growth measured on the
routed databases. The first routed crossbar grew 20% from its scan netlist, most of it in hold
buffers, and reached 53.0% with 15% allowed, so its outline allows 21% (R08). The slice grew 16.7%
and reached 54.2%, so its outline allows 17% (R09). The table below gives the frozen outlines and
the routed utilization of R09.

+----------------+-------------+-----------+--------+-------------+------------------+--------+------------+
| Partition      | Synthesized | Scan      | Growth | Core needed | Core (um)        | Die    | Routed     |
|                | cell area   | registers |        | less macros |                  | (um)   | utiliz.    |
+================+=============+===========+========+=============+==================+========+============+
| ``nbms_slice`` | 1,051.5 um2 | 1,970     | 17%    | 2,589 um2   | 92.232 x 89.640  | 93.312 | 52.7%      |
|                |             |           |        |             |                  | x      | (target    |
|                |             |           |        |             |                  | 90.720 | 54%)       |
+----------------+-------------+-----------+--------+-------------+------------------+--------+------------+
| ``nbms_xbar``  | 2,557.2 um2 | 4,229     | 21%    | 6,668 um2   | 74.520 x 89.640  | 75.600 | 51.8%      |
|                |             |           |        |             |                  | x      | (target    |
|                |             |           |        |             |                  | 90.720 | 52%)       |
+----------------+-------------+-----------+--------+-------------+------------------+--------+------------+

The core needed less macros is (cell area + registers x 0.0729 um2) x growth / target. The slice's
SRAMs take 2 x 16.72 x 84 + 4 x 16.72 x 42 = 5,618 um2, so its core needs 8,207 um2. Its height is
the 84 um of a D macro or of a stacked E pair plus a 5.4 um port strip, which gives a width of
91.81 um. Once snapped, the core is 92.232 um wide and leaves two lane channels of 12.68 um. The crossbar takes the slices' die height, so
that the south row leaves no channel, and its width follows from its area. Each die adds a 0.54 um
margin on every side and is rounded up to 0.432 um in x and 2.16 um in y, so that a mirrored copy
at the top keeps its pins and straps on the top's tracks. The floorplan's targets check fails a
placement that leaves no room for the allowed growth.

11.2 Top outline
~~~~~~~~~~~~~~~~

The first estimate gave a top of about 380 x 232 um for slices of 111 x 105 um. With the frozen
partitions, the north row starts east of the decoder buffer strip at x = 7.344 um, on the
partitions' 0.432 um track grid, and holds two slices and a 2.16 um gap, so it ends at 196.128 um.
The 6.048 um channel to the notch, which holds the detector output buffers, brings it to
202.176 um. The notch starts at two thirds of the width, so the width is 303.264 um. The south row
holds the crossbar and two slices with 2.16 um gaps and ends at 273.888 um, which leaves the top
logic region 27.216 um wide under the notch, past a last gap. The two rows and the 12 um spine are
193.440 um high, and with the margins of 1.152 um at the south and 1.608 um at the north the die is
196.200 um high. The notch takes 40% of the height, 78.480 um, from y = 117.720 um. The L covers
59,500.4 - 7,933.4 = 51,567.0 um2, of which the partitions take 40,719.5 um2. The top's own cells
take 1,416 um2 (R09), so the outline is set by the partitions and the notch.

11.3 Throughput
~~~~~~~~~~~~~~~

A full codeword has 24,576 edge messages each way, 3,072 on each of the eight ports. When port p
carries addresses with ``a[2:0] = p``, each port keeps one crossbar lane to itself, and a batch of
eight writes or eight reads is issued in one cycle. The E bank bit ``a[3]`` alternates from one
message to the next, and the odd distance of 5 keeps the bank rule from firing. The two symbols of
an E word are 512 messages apart on a port, far outside the hazard window of five edges. The queue
of four batches keeps the registered ready high in every cycle, so each sweep takes 3,072 cycles. An
idle cycle in a sweep costs at most its own cycle and two two-cycle waits of the bank rule, as the
lane-pipeline protocol model shows.

A detector pass of 8,192 symbols at two symbols a beat takes 4,096 beats each way, since
``det_in_ready`` stays high through the pass and ``det_out_valid`` stays high while the detector is
ready.

At one lane a slice, ports p and p + 4 share a lane, each batch takes two cycles, and a sweep takes
at least 6,144 cycles each way. The bound of 3,072 cycles holds only at two lanes.

11.4 Latencies
~~~~~~~~~~~~~~

An uncontended read is issued at edge 1 and follows the table of section 3, so the decoder
samples its response at edge 9, three cycles inside the limit of 12. A write issued at edge 1
writes E at edge 8. A read whose handshake comes 6 edges after the write's is issued at edge 7,
when the write has left the hazard rule's window of five edges, and reads E at edge 9, after the
write. It returns at the uncontended latency with the merge in it, so the visibility figure is 6
against the limit of 9. Counted from the slice, the write reaches its input register at edge 2 and
the read at edge 8, which is the same 6 cycles with the SRAM read included. A read 1 to 5 edges
after the write is held by the hazard rule and returns the merged vector later.

11.5 Port budgets
~~~~~~~~~~~~~~~~~

A top port's budget is the delay outside the block, counted from the mean clock arrival at the port
registers. What remains of the period less the setup uncertainty is the path inside, which is the
top buffer, the wire to the port register and its setup. The table lists the three revisions.

=========  ========  ===========  ============  ===============  ===========
Interface  Revision  Period (ps)  Outside (ps)  Share of period  Inside (ps)
=========  ========  ===========  ============  ===============  ===========
Detector   1.02 GHz  980.39       345           35.19%           605.39
Detector   1.06 GHz  943.40       330           34.98%           583.40
Detector   1.10 GHz  909.09       318           34.98%           561.09
Decoder    1.02 GHz  980.39       440           44.88%           510.39
Decoder    1.06 GHz  943.40       425           45.05%           488.40
Decoder    1.10 GHz  909.09       409           44.99%           470.09
AHB-Lite   both      4,000        2,000         50.00%           1,970
=========  ========  ===========  ============  ===============  ===========

The sign-off limits hold the detector ports to 34.97% and the decoder ports to 44.87% of the core
period, just under the lowest of the revisions' shares, so one limit serves all three. Each revision's
configuration then tightens the delays to its exact figures. The decoder's port registers sit in the
crossbar about 6 um behind the strip's buffers, and the detector's in the converter at the notch's
inner corner, so each inside path is a buffer and a short wire.

Partition ports are registered on both sides of the top wire. A partition output keeps 25% of the
1.02 GHz period inside (245.1 ps, for a register and a buffer), an input 45% (441.2 ps, for a small
choice or check in front of its first register), and the top's wire between two partition registers
30% (294.1 ps), for runs of up to about 250 um along the spine. Each level's own sign-off takes the
30 ps setup uncertainty inside its budget, so a partition's paths have 215.1 ps after an output and
411.2 ps before an input, and a flat path, which counts the uncertainty once, leaves the wire 324.1 ps. The
budgets are written in ps and stay frozen for the 1.06 GHz revision, whose 37 ps come out of the
top wire and the partitions' internal paths, and for the 1.10 GHz revision, whose 71 ps the
partitions' port paths cannot all give (R13). The first synthesis showed the inputs' choice and
check logic (R01), which set the 45% share.

The 1.10 GHz grade (``grade110``, section 12.4) is a layout of its own, so its partition budgets are
derived again at 909.09 ps from the needs of the routed base, 1.10 GHz and recovered layouts at the
slow corner (R22). A level's own sign-off takes the 30 ps setup uncertainty inside its budget, so
the time inside a partition is the period less the uncertainty less the budget outside. The worst
needs inside, read from those layouts' sign-off runs as the time allowed less the slack left, are
listed below.

==========================================  ===========  =============  =================
Pin group                                   Need (ps)    Where          Grade inside (ps)
==========================================  ===========  =============  =================
Slice inputs (``lane_valid``, a check)      341.3        base           379.1
Slice outputs (``lane_rsp_vec``)            144.2        recovered      197.3
Crossbar inputs other than the decoder's    188.7        base           379.1
Crossbar outputs other than the decoder's   151.1        recovered      197.3
Decoder inputs (``dec_wr_addr``)            393.4        base           411.0
Decoder outputs (``dec_rsp_vec``)           260.4        recovered      411.0
==========================================  ===========  =============  =================

A sign-off run keeps one path for each endpoint, so a group whose paths all end where another start
is worse shows no figure of its own (the sequencer's ``ctl_decode`` into the crossbar). Each run's
worst slack still bounds every group of that run, so the table's worst figures hold.

The 55% and 75% shares of the period outside therefore stand at 909.09 ps: 500.0 ps before an input
and 681.8 ps after an output, which leave 37.8 ps over the slice's lane checks and 46.2 ps over the
crossbar's lane outputs. The decoder pins take the top's 409 ps plus the strip's 59.1 ps (R10),
468.1 ps, which leaves 17.6 ps over the worst decoder input. The shift budgets stay as they are.

The strip's share is what the top adds to a decoder path beyond the crossbar's own count: the top's
pin and buffer, the wire to the crossbar's buffer, and the distance between the two levels' reference
registers. The released pairs of top and crossbar show up to 61.4 ps (1.10 GHz ECO) and 70.9 ps
(recovered) on their worst decoder inputs, so a crossbar closed to 0 ps on a decoder input could
leave a top of those layouts up to 11.8 ps short. The grade's own pair adds 54.3 ps on its worst
decoder input, ``dec_wr_coef[0]`` (crossbar +55.0 ps, top +60.4 ps, R22), so the decoder pins, like
the lanes, are judged at the top, where sign-off times them end to end through the crossbar's views.

The partitions' uniform budgets leave the top wire 302.7 ps of a flat path (909.09 ps less the
uncertainty and the two inside budgets). The longest spine runs need more: from the far slice's
``lane_rsp_vec`` to the crossbar 490.2 ps, from the crossbar's ``lane_vec`` to the far slice
439.5 ps and from the sequencer's ``decode_q`` to the crossbar 408.1 ps, each a chain of about ten
repeaters (R22). Those paths use much less than the partitions' shares at their ends (95 ps in the
slice's output and 102 ps in the crossbar's input on the worst of them), and the top's own sign-off
times every path between partitions end to end through the partitions' views, as flat timing does
through their netlists. The budgets of the grade therefore hold the partitions' port paths, and the
top's runs are judged at the top.

=========  ===================  ===========  ============  ===============  ===========
Interface  Revision             Period (ps)  Outside (ps)  Share of period  Inside (ps)
=========  ===================  ===========  ============  ===============  ===========
Partition  1.10 GHz grade, in   909.09       500.0         55.00%           379.1
Partition  1.10 GHz grade, out  909.09       681.8         75.00%           197.3
Decoder    1.10 GHz grade pins  909.09       468.1         51.49%           411.0
=========  ===================  ===========  ============  ===============  ===========

11.6 SRAM clock tap
~~~~~~~~~~~~~~~~~~~

The SRAMs need 50 ps of hold on each input at every corner, and the hold uncertainty adds 8 ps, so
an input must not change until 58 ps after the macro's clock edge. Their inputs come straight from
registers, whose fastest clock-to-output delay and wire at the fast corner are about 20 ps
(estimate). The macro's clock edge must therefore come at least 38 ps before the registers'. The tap
is at least 55 ps early at the fast corner, which leaves at least 17 ps of hold slack on the 2,288
SRAM input pins without hold buffers. A tap 50 ps early at the slow corner would be only about 28 ps
early at the fast one and leave -10 to +5 ps. At the slow corner the tap is about 100 ps early. This
costs the register-to-macro input paths 100 ps of setup, which they have to spare, and gives the
same 100 ps to the read data path out of the macros. The SRAM has a typical-only model timed with a
10% derate, so these figures are estimates.

11.7 IR drop split
~~~~~~~~~~~~~~~~~~

A cell inside a partition sees the drop in the top's mesh down to the partition's straps plus the
drop in the grid of the partition, so the two shares must add up to the limit of 3% per rail. The
top carries the current of the whole block from the bumps over M9 and M8 and down the via stacks,
while a partition spreads only its own current over straps at most about 93 um long. The split is
therefore 2.0% for the top and 1.0% inside each partition. The drop runs use the workload's
activity, with each SRAM counted at no less than 3.0 mW.

11.8 ECO budget
~~~~~~~~~~~~~~~

The budget of 3% of the instances is about 600 changes in a slice or in the crossbar and 360 in the
top (estimates from the planned cell counts). About seven changes mend one failing path (estimate),
so 600 changes mend only 80 to 150 paths. An endpoint left with 0 to 37 ps of slack at 1.02 GHz
fails at 1.06 GHz, so the count taken at freeze must stay well under 80 a partition. The 40 ps
repair margin and the SLVT share below 20% are set for this, and the instance budget binds before
the SLVT share does.

-------------------
12 Measured results
-------------------

Measured figures are in the run records under ``runs/``.

12.1 RTL freeze
~~~~~~~~~~~~~~~

The RTL was frozen at commit 80d9ee5, after the first routed databases and sign-off runs of every
level (R03 to R05). A second reading of the plan then changed the core reset synchronizer (DR-14,
commit 1235825). Release 2.3 changed the sequencer and the register block, which carry phase ends
and error settings to the fabric as toggles (section 5 and finding IE-1 of the design review). That
change is in the top alone: the top of every revision was laid out again from it, and the partitions'
RTL and databases are those of the earlier runs (R25). The outlines were set at RTL freeze and are
listed below, as laid out in those runs.

==========  ===================  ===============  ===============  =====================
Level       Die (um)             Die area (um2)   Core area (um2)  Endpoints under 37 ps
==========  ===================  ===============  ===============  =====================
nbms_slice  92.448 x 90.720      8,386.9          8,190.2          0 (budget 265)
nbms_xbar   72.144 x 90.720      6,544.9          6,370.2          0 (budget 683)
nbms_top    300.672 x 196.200    58,992.0         58,938.0         0 (budget 334)
==========  ===================  ===============  ===============  =====================

The last column counts routed endpoints with less than 36.99 ps of setup slack at the slow
corner, in flat timing with extracted parasitics, against 3% of each level's instances (R06).
The top's die is the bounding rectangle of the L, with the notch of 100.224 x 78.480 um blocked
on every layer.

The outlines were widened twice after freeze, each time because a routed partition grew more than
its outline allowed, and the top followed both times. The crossbar was widened by 3.456 um to
75.600 um when its first routed database reached 53.0% against 52% (R08). The slice was widened
once by 0.864 um to 93.312 um, at commit ab6eeef, after it reached 54.2% against 54% in the clean
sign-off run R09, and the top became 303.264 x 196.200 um. The outlines are fixed from commit
ab6eeef on. Their die and core boxes, and the top's notch and partition places, are stated as
numbers in each level's layout settings, so that a new synthesis can't move them, and the
sign-off limits hold each level's die area to the outline of record within 0.1 um2.

==========  ===================  ===============  ===============  ==================================
Level       Die (um)             Die area (um2)   Core area (um2)  Core box (um)
==========  ===================  ===============  ===============  ==================================
nbms_slice  93.312 x 90.720      8,465.26         8,267.68         0.540 0.540 92.772 90.180
nbms_xbar   75.600 x 90.720      6,858.43         6,679.97         0.540 0.540 75.060 90.180
nbms_top    303.264 x 196.200    59,500.4         59,445.8         the L, 0.54 um off the notch
==========  ===================  ===============  ===============  ==================================

12.2 The 1.10 GHz revision
~~~~~~~~~~~~~~~~~~~~~~~~~~

At 909.09 ps the frozen databases missed only partition port budgets, the slice by 1.4 ps at one
lane input and the crossbar by 14.3 ps at 24 decoder inputs into its batch queue, while flat timing
of the whole design met with 22.4 ps (R13). The slice closed in its first round and the top needed
no change. Four rounds left the crossbar 2.5 ps short at three enables of the batch queue's clock
gates, which hang at the root of the tree and are fed from ``dec_wr_valid`` through seven cells at
their fastest sizes (R14). The revision's verdicts are those of R16.

12.3 The recovered layout
~~~~~~~~~~~~~~~~~~~~~~~~~

The recovered layout is a second 1.02 GHz layout of the frozen netlist. It starts from the base
layout's placement, so that outlines, pins, macro places, clock definitions and setup port budgets
are those of release 1.2, and differs from the clock tree on. A diagnosis of the base layout before
hold repair (R19) found three causes for most of its 12,041 hold buffers. The repair padded ends
that already met their margin. After the slice's tree it buffered 226 hops, of which 58 missed the
6 ps margin, and at the top's global route it put 379 buffers on ``dec_rsp_vec`` outputs whose least
slack was 19.7 ps. Hops between different leaf clock nets missed by the derate and skew of the two
branches. Port paths miss by the distance in clock arrival between the port's reference register
and its capturing register, which is the derate of the insertion delay that the two do not share
(14 ps in the slice) plus the skew between them (about 12 ps in the slice). No chain order or tree
change removes it.

The recovered layout therefore reorders the chains (section 6), repairs hold only where a class
misses its own margin, and gives each class at least the largest loss that it was measured to lose
from the last global route to sign-off's extraction in the recovered layout itself. Hops are
repaired in a pass of their own, after the functional pass, with every functional end excluded, so
that each class keeps exactly its margin. The margins are listed below.

==================================================  ==========  =========  ========
Class                                               nbms_slice  nbms_xbar  nbms_top
==================================================  ==========  =========  ========
Functional paths and ports                          10 ps       10 ps      6 ps
Decoder inputs                                      n/a         17 ps      12 ps
Detector inputs (``det_in_*``)                      n/a         n/a        12 ps
Slices' ``conv_e_rsp_*`` outputs into the top       n/a         n/a        15 ps
Scan hops                                           10 ps       10 ps      10 ps
==================================================  ==========  =========  ========

The losses that set these margins were measured by ``make hold-loss.recovered.LEVEL`` on an
earlier recovered layout with smaller margins (R20 run 5): in the slice up to 9.0 ps at input ports,
9.4 ps at output ports, 6.7 ps between registers and 9.7 ps on hops; in the crossbar 5.3 ps at ports
other than the decoder's, 8.9 ps between registers and on hops, and 16.1 ps at the decoder inputs;
at the top 2.1 ps at ports, 4.8 ps between registers, 6.6 ps on hops and 11.1 ps at the decoder
inputs. The crossbar's decoder inputs lose most at the batch queue's registers behind clock gates,
whose clock the global routes read about 10 ps early. The top's decoder inputs reach no register of
the top, so their margin holds at the crossbar's clock pin for every path into the crossbar. The E
responses lost 9 ps between the repair's incremental global route and the final one, over wires of
up to 200 um. The detector inputs read 13.2 ps less hold in flat timing than in the top's own
sign-off, since flat timing takes their budget from the mean clock arrival over every register of
the block, 13 ps before the mean over the top's own registers, so they keep 12 ps at the top. The
top adds two delay cells ahead of the reset synchronizer to the three of the base tree, since flat
timing of shift mode, which the flow does not time, read -2.3 ps of hold from ``core_rst_n`` with
three cells and 3.7 ps with four (R20).

The allowance on the crossbar's decoder inputs is -14 ps (section 5.2). All other constraints are
those of release 1.2. The layout's figures against release 1.2 are given in R20.

12.4 The 1.10 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~

The grade (``grade110``) is a layout of the frozen RTL and synthesis netlist at 909.09 ps, for a later
tapeout. It is not an ECO: the 1.06 GHz and 1.10 GHz ECOs stay the revisions of record of the late
change. The grade starts from the base floorplan, so outlines, pins and their order, macro places,
power grid, bumps, clocks, uncertainty, derates, the fabric and shift periods and the top's port
budgets of the 1.10 GHz revision are kept, and the partitions drop into the same top floorplan. It is
placed, clocked and routed at 909.09 ps with the partition budgets of section 11.5, and takes the
recovered layout's methods: chains by leaf clock net after the tree, and hold repair by class only
where a class misses its margin.

The batch queue's four clock gates hang at the root of the crossbar's tree. After the tree their clock
arrived 158 ps before the port reference register, and their enables from ``dec_wr_valid`` kept
22.2 ps against the flow's 40 ps margin (R22). Each gate is therefore moved two buffers down its own
branch once the tree stands. The two buffers above the cut take the free clock, and the gate or a
copy with the same enable and test enable drives each leaf buffer below it, 82 gates in all. The
clock path to each register keeps the same cells in another order, so the insertion delay and the
balance of the tree do not change, and the gates' clock now arrives 72 to 83 ps before the reference.
The enables keep 45.8 ps after the tree. Sign-off's equivalence and RTL checks prove the moved gates.

Placement's repair at 909.09 ps put one buffer behind two of the crossbar's chain ends that feeds
both the scan output and logic. The recovered layout's chain walk would reconnect that buffer to the
new last flop and move the logic with it, which sign-off's equivalence check showed on the grade's
first crossbar (R22). The grade's walk stops below the first net with another load, so only the scan
output's wire moves. The recovered top has one such buffer, on chain 22 behind
``u_seq.u_cmd_sync.stage2_q[16]``, which stays the chain's last flop, so its walk moves no logic
there. The recovered layout keeps its own walk, since the grade's would take the scan output off
that buffer and change the repair that follows (R24).

The stages time shift mode at the fast corner after the tree and after global routing, each as a
session of its own, and print the port reference that the constraints take once the tree stands.
