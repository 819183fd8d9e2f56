..
   ----------------------------------------------------------------------
   integration.rst
   Integration notes for Sylph-NBMS
   ----------------------------------------------------------------------

============================
Sylph-NBMS integration notes
============================

-------
1 Block
-------

Sylph-NBMS is delivered as the hardened block ``nbms_top``. It holds four hardened ``nbms_slice``
partitions, one hardened ``nbms_xbar`` partition and the top logic, and it ships in five
revisions with the same RTL, outline and pins: the 1.02 GHz base and its recovered layout, the
1.06 GHz and 1.10 GHz timing ECOs of the base (``eco``, ``eco110``), and the 1.10 GHz grade
(``grade110``), a layout of the same RTL closed at 1.10 GHz for a later tapeout. The 1.10 GHz ECO is
not signed off, as the hand-off datasheet, section 6, states, and the 1.10 GHz grade is signed off
at every level. Both 1.10 GHz revisions keep the 1.10 GHz budgets of section 2. Its behaviour at the ports
and registers is specified in the Sylph-NBMS interface specification. Its floorplan, clocking and
budgets are derived in the Sylph-NBMS specification.

-----------------------
2 Top ports and budgets
-----------------------

The top ports are grouped by interface, and each prefix is one group in the SDC. The last two
columns give the budget of each revision, which is the input or output delay outside the block,
counted from the mean clock arrival at the port registers.

======================  =================  =======  ===================  ======  ========  ========  ========
Interface               Prefix             Signals  Edge                 Clock   1.02 GHz  1.06 GHz  1.10 GHz
======================  =================  =======  ===================  ======  ========  ========  ========
decoder write           ``dec_wr_``        416      west                 core    440 ps    425 ps    409 ps
decoder read            ``dec_rd_``        160      west                 core    440 ps    425 ps    409 ps
decoder response        ``dec_rsp_``       264      west                 core    440 ps    425 ps    409 ps
detector input          ``det_in_``        62       notch, facing south  core    345 ps    330 ps    318 ps
detector output         ``det_out_``       62       notch, facing west   core    345 ps    330 ps    318 ps
registers               ``ahb_``, ``irq``  95       south                fabric  2.0 ns    2.0 ns    2.0 ns
clocks, reset and scan  none               53       south                none    none      none      none
======================  =================  =======  ===================  ======  ========  ========  ========

The last group holds ``core_clk``, ``fabric_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``,
``scan_in`` and ``scan_out``. Each port is timed with a ``BUFx4f_ASAP7_75t_R`` driver and a 4.0 fF
load, and meets a top buffer before any partition pin. Each data input is registered right behind
its buffer, and each output comes from a register. The decoder ports are registered inside
``u_xbar``. The outputs ``dec_wr_ready``, ``dec_rd_ready``, ``dec_rsp_valid``, ``det_in_ready`` and
``det_out_valid`` also pass one gate at the top that holds them low during a core reset.
``core_rst_n`` is asynchronous, and the scan ports are timed in shift mode only.

-----------------
3 Partition ports
-----------------

3.1 Ports
~~~~~~~~~

Both partitions have ``core_clk``, a synchronous active-low ``rst_n``, ``scan_en``, ``scan_in[3:0]``
and ``scan_out[3:0]``. The other ports of ``nbms_xbar`` are listed below, where X = 4 x ``LANES`` is
the number of crossbar lanes.

=========================================  ======  ======  =========================================
Port                                       Dir     Width   Meaning
=========================================  ======  ======  =========================================
``dec_wr_*``, ``dec_rd_*``, ``dec_rsp_*``  as top  as top  decoder ports, before the gating of ready
                                                           and response valid at the top
``ctl_decode``                             in      1       decode phase, ports may open
``ctl_length``                             in      14      N for the address check, stable while
                                                           ``ctl_decode`` is 1
``sts_idle``                               out     1       queue empty, nothing in flight and no
                                                           response pending, and 0 within 2 edges
                                                           after a handshake
``sts_err_coef``                           out     1       one-cycle pulse for a batch with a zero
                                                           coefficient
``sts_err_addr``                           out     1       one-cycle pulse for a batch with an
                                                           address at or above N
``lane_valid``                             out     X       lane operation valid, from the lane
                                                           issue register
``lane_write``                             out     X       1 for a write, 0 for a read
``lane_addr``                              out     11X     slice-local address ``a[12:2]``
``lane_vec``                               out     32X     write vector, already multiplied by the
                                                           inverse coefficient
``lane_rsp_valid``                         in      X       read result valid
``lane_rsp_vec``                           in      32X     merge(D, E), not yet multiplied
=========================================  ======  ======  =========================================

The other ports of ``nbms_slice`` are listed below, with L = ``LANES``.

==============================  ===  =====  =======================================================
Port                            Dir  Width  Meaning
==============================  ===  =====  =======================================================
``lane_valid``, ``lane_write``  in   L      as at the crossbar
``lane_addr``                   in   11L    slice-local address
``lane_vec``                    in   32L    write vector
``lane_rsp_valid``              out  L      one-cycle pulse, 4 edges after the slice input register
                                            sampled the read
``lane_rsp_vec``                out  32L    merge(D, E)
``conv_d_valid``                in   1      D write of one vector in a detector pass
``conv_d_addr``                 in   11     slice-local address
``conv_d_vec``                  in   32     D vector
``conv_e_valid``                in   1      E read in a detector pass
``conv_e_addr``                 in   11     slice-local address
``conv_e_rsp_valid``            out  1      2 edges after the slice input register sampled the read
``conv_e_rsp_vec``              out  32     the stored E vector
``ctl_clear_valid``             in   1      write EMPTY to E word ``ctl_clear_word`` in all four E
                                            SRAMs
``ctl_clear_word``              in   8      E word address
``ctl_flush``                   in   1      pulse that writes each partly gathered D word, EMPTY in
                                            unfilled positions
==============================  ===  =====  =======================================================

At the top, crossbar lane k connects to lane j of ``u_slice_s`` with k = s + 4 j, and with one lane
a slice k = s. The converter drives the ``conv_`` ports of each slice, the sequencer drives
``ctl_clear_valid``, ``ctl_clear_word`` and ``ctl_flush`` of all slices and ``ctl_decode`` and
``ctl_length`` of the crossbar, and the crossbar's ``sts_`` outputs go to the sequencer. The
sequencer sends ``ctl_flush`` at least one cycle after the last ``conv_d_valid`` of a pass. Lane
traffic comes only in DECODE, ``conv_`` traffic only in DETECT and clear writes only in CLEAR.

3.2 Timing
~~~~~~~~~~

Each partition output comes straight from a register. Each input reaches its first register
through at most a small choice (the slice's SRAM pin registers) or a check (the crossbar's address
and coefficient checks and inverse table), so each path between two partitions, or between a
partition and the top logic, runs from a register to a register across the top. The top owns the
wire and its repeaters in the spine. The budgets below are fixed in ps and frozen with the 1.02 GHz
database, so the ECO period leaves them as they are.

=========================  ================  ================  ======================================
Ports                      Input outside     Output outside    Reason
=========================  ================  ================  ======================================
partition ports            539.2 ps (55%)    735.3 ps (75%)    45% inside for inputs, 25% for outputs,
                                                               30% for the top wire
crossbar ``dec_`` ports    500 ps            500 ps            440 ps top budget and 60 ps for the
                                                               west buffer strip
=========================  ================  ================  ======================================

``scan_in``, ``scan_out`` and ``scan_en`` feed the scan pins of the flops and are timed in shift
mode.

------------------------
4 Clocks and constraints
------------------------

The clocks are listed below with their periods in each mode.

==============  ================================  ================  ================  ================  =====
Clock           Domain                            func at 1.02 GHz  func at 1.06 GHz  func at 1.10 GHz  shift
==============  ================================  ================  ================  ================  =====
``core_clk``    all logic but the register block  980.39 ps         943.40 ps         909.09 ps         10 ns
``fabric_clk``  AHB-Lite register block           4.000 ns          4.000 ns          4.000 ns          10 ns
==============  ================================  ================  ================  ================  =====

The constraints follow these rules.

* Setup uncertainty is 30 ps and hold uncertainty 8 ps in both modes, with 5% OCV on cells and nets,
  early and late.
* The two clocks are asynchronous. Each crossing path into the first stage of a synchronizer, and
  each path of the command code and length that the fabric holds under its request, is bounded by
  ``set_max_delay -ignore_clock_latency`` of one core period with ``set_false_path -hold``. No clock
  group is set, so that each crossing keeps a bound.
* ``core_rst_n`` is an asynchronous input, bounded in the same way into the reset synchronizer and
  through the gate on the ready and valid outputs.
* ``ahb_hresetn`` is an ordinary ``fabric_clk`` input with the 2.0 ns budget.
* Mode func sets ``scan_en`` and ``test_mode`` to 0 by case analysis. Mode shift sets ``test_mode``
  to 1 by case analysis and times ``scan_en`` as an input on both clocks.
* Each exception carries a comment that gives its reason.

For the crossing check the request, the acknowledge and the status bits are synchronizers, the
command code and length are held data qualified by the synchronized request, and ``core_rst_n``
reaches only the reset synchronizer.

The ``core_clk`` root is at the top. Each partition has a separate tree, and the top tree is
balanced to the partitions' insertion delay, which only flat timing across the levels shows. In each
slice the SRAM clock pins are tapped ahead of the register leaves, at least 55 ps early at the fast
corner. The port registers of each level are held within the skew that sign-off allows around their
mean arrival.

--------
5 Resets
--------

``core_rst_n`` may change at any time, and both of its edges pass through a two-flop synchronizer
on ``core_clk``. It must be held low for at least 8 ``core_clk`` cycles with the clock running,
because the partitions take the synchronizer output as a synchronous reset and register it once
inside. The ready and valid outputs of the decoder and detector ports go low at the second or third
``core_clk`` edge after the pin falls and change only at clock edges, so the decoder and detector
can sample them as ordinary synchronous signals. ``test_mode`` at 1 passes the pin straight through
the synchronizer.

``ahb_hresetn`` is the synchronous reset of the register block, taken without a synchronizer. It
must be low at one or more rising edges of ``fabric_clk``, and the AHB-Lite master holds HTRANS at
IDLE while it is low. Either reset alone leaves the other domain running, as the interface
specification, section 12, describes.

A core reset that meets a COMMAND write either lets the command act, with the reset ending its
phase, or drops it, depending on the core edges between the write and the fall (interface
specification, section 12.1.1). Software that may reset the core with a command in flight waits
until STATUS reads CMD_PENDING and CORE_RESET both 0 and then reads the outcome: IRQ_STATUS.DONE
with CMD_DROPPED clear for a command that acted, CMD_DROPPED for one that did not. Holding the pin
low for 12 ``core_clk`` cycles or more keeps the two apart at that first read. Since a command met
by the reset may have run part of its phase, the codeword is loaded again by CLEAR and DETECT.

-------------
6 Scan chains
-------------

The 24 chains are connected as follows. Chain c of a partition uses bit c mod 4 of the partition's
``scan_in`` and ``scan_out``.

========  =====================================  ==============  ==============  ==============
Chains    Top ``scan_in`` and ``scan_out`` bits  Level           Instance        Clock
========  =====================================  ==============  ==============  ==============
0 to 3    0 to 3                                 ``nbms_slice``  ``u_slice_0``   ``core_clk``
4 to 7    4 to 7                                 ``nbms_slice``  ``u_slice_1``   ``core_clk``
8 to 11   8 to 11                                ``nbms_slice``  ``u_slice_2``   ``core_clk``
12 to 15  12 to 15                               ``nbms_slice``  ``u_slice_3``   ``core_clk``
16 to 19  16 to 19                               ``nbms_xbar``   ``u_xbar``      ``core_clk``
20 to 22  20 to 22                               ``nbms_top``    core logic      ``core_clk``
23        23                                     ``nbms_top``    register block  ``fabric_clk``
========  =====================================  ==============  ==============  ==============

The chains are built from SDFH flops, which invert at each stage, so a chain with an odd number of
flops delivers its data inverted. Shift runs at 100 MHz with ``scan_en`` and ``test_mode`` at 1.
Each level has a buffer tree on ``scan_en``. The two flops of the reset synchronizer are not
scanned. The chains are stitched by location after placement, so their order and length are given by
the netlist and DEF of each revision, and the ECO rounds add no flops to them.

-------------------------
7 Floorplan and pin edges
-------------------------

The block is an L-shaped outline of about 380 x 232 um, with its northeast corner notched out by a
third of the width and 40% of the height for the soft detector. The sizes and the partition places
are derived in the Sylph-NBMS specification, sections 7 and 11, and are fixed at RTL freeze. The
block uses every layer up to M9, so the SoC routes nothing over it.

The pin edges of each level are listed below.

==============  ============================  ===================================================
Level           Edge                          Pins
==============  ============================  ===================================================
``nbms_top``    west, in front of ``u_xbar``  840 decoder pins
``nbms_top``    notch, edge facing south      62 ``det_in_`` pins
``nbms_top``    notch, edge facing west       62 ``det_out_`` pins
``nbms_top``    south, east of ``u_slice_3``  148 register, clock, reset and scan pins
``nbms_xbar``   west                          840 decoder pins
``nbms_xbar``   north, facing the spine       653 lane, ``ctl_``, ``sts_``, clock, reset and scan
                                              pins
``nbms_slice``  port edge, facing the spine   266 pins at two lanes
==============  ============================  ===================================================

The crossbar's north edge is the densest, with 653 pins on 54 um, so its pins use two vertical
layers. The slices in the north row are mirrored about the x axis, so their port edge faces south.

-------
8 Power
-------

The block has one supply pair, VDD and VSS, and no power domains. Its M8 and M9 mesh covers the L
and is fed at the points that the top's sign-off configurations list as ``power.sources``
(``signoff/nbms_top.bumps.toml``), which lie on the M9 straps under the SoC's bumps. Each rail has a
14 um bump every 43.2 um in x and y, the ground lattice 21.6 um east of the supply lattice. The SoC
must connect its bumps at those points. The static drop
limit of 3% per rail covers the block from those points to each cell, 2.0% for the top and 1.0%
inside each partition. Drops in the package and bumps are outside it. The partitions take power from
the mesh through via stacks, the slices on their M5 straps and the crossbar on its M6 straps. Each
SRAM is counted at no less than 3.0 mW in the drop run.

----------------
9 Hand-off views
----------------

The Makefile builds the views below for each revision, for ``nbms_top`` and for each partition
level, from a clean checkout. The Sylph-NBMS hand-off views document gives the folder and files of
each revision and level, and states that the three SPEF files of a level are one extraction.

=======  =========================================================
View     Content
=======  =========================================================
GDS      the layout, with partitions and SRAMs merged into the top
LEF      abstract with pins, obstructions and supply pins
Liberty  timing view at each sign-off corner
netlist  final Verilog, with scan and the ECO changes
SPEF     extracted parasitics at each sign-off corner
SDC      constraints of modes func and shift
=======  =========================================================

The ECO scripts and their sign-off configurations ship with the 1.06 GHz and 1.10 GHz ECO revisions,
and the grade's layout settings (``flow/LEVEL/grade110.tcl``) and configurations with the 1.10 GHz
grade. Each Liberty view is written with one corner loaded, from an SDC without
``set_driving_cell``, so its arcs leave out the driver of the clock port. The SoC counts its clock
driver itself.

--------------------------------
10 What the integrator must hold
--------------------------------

The SoC must keep to these rules.

* The decoder takes each ``dec_rsp_valid`` pulse in its cycle, since responses have no
  back-pressure.
* The sixteen decoder ready bits are one signal, and the decoder expects no per-port ready.
* Reads in flight at a core reset get no response, and the decoder drops them.
* ``core_clk`` runs during a core reset, and ``fabric_clk`` during a fabric reset.
* ``core_clk`` and ``fabric_clk`` run without stopping while the block is in use.
* The AHB-Lite master uses word transfers only, and holds HTRANS at IDLE during ``ahb_hresetn``.
* Software writes a command only while STATUS.CMD_PENDING and STATUS.CORE_RESET are both 0.
* After power-up or a core reset, CLEAR and a detector pass load the codeword before DECODE.
* The detector delivers N/2 beats in each pass, since a pass has no time limit.
* ``scan_en`` and ``test_mode`` are 0 in operation.
