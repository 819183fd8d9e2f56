..
   ----------------------------------------------------------------------
   r15_hold_census.rst
   Hold buffers of the routed levels by cause
   ----------------------------------------------------------------------

==============================================
R15 Hold buffers of the routed levels by cause
==============================================

1 Run
=====

``make hold-census`` ran ``scripts/hold_buffers.py`` on the routed netlists and DEFs of the base
revision, which are byte-identical to those of R12. The router's hold repair names its buffers
``holdN``, and the script counts 1,205 in the slice, 5,183 in the crossbar and 2,038 in the top,
the same numbers as the DEFs. It follows each chain of buffers and inverters back to its driver and
forward to the pins it feeds, and classes the chain by the first rule below that fits.

1. A chain fed by an input port counts under that port.
2. A chain that ends on the scan input of a scan flop is a shift-mode hop.
3. A chain that ends on a register's data pin or a clock gate's enable is register to register,
   or at the top a partition output into a top register.
4. A chain that drives an output port counts under that port.
5. A chain that ends on an SRAM input, or on a partition's input at the top, counts there.
6. A chain that ends on logic only is a combinational gate input.

The script was seen to fail on a netlist cut short (``FAIL hold buffers: ... no endmodule at the
end, the file may be cut short``, exit 1).

2 Counts
========

The counts of each level are listed below, with the port rows merged by interface.

==============================================  ==========  =========  ==========
Cause                                           nbms_slice  nbms_xbar  nbms_top
==============================================  ==========  =========  ==========
Shift-mode scan chain hops                      576         1,982      524
Register to register, functional                151         394        65
Partition outputs into top registers            n/a         n/a        637
Decoder inputs (``dec_*``)                      n/a         2,170      0
Lane inputs (``lane_*``)                        277         582        n/a
Converter and sequencer inputs (``conv_*``,     175         0          n/a
``ctl_*``)
Detector inputs (``det_*``)                     n/a         n/a        184
Reset, scan and bus inputs                      20          8          8
Decoder outputs (``dec_rsp_*``)                 n/a         0          603
Scan outputs                                    0           0          16
SRAM inputs                                     0           n/a        n/a
Partition inputs at the top                     n/a         n/a        0
Combinational gate inputs                       6           47         1
Total                                           1,205       5,183      2,038
==============================================  ==========  =========  ==========

3 Reading
=========

The SRAM inputs need no hold buffer, so the early clock tap of each SRAM does what it was built
for. Shift-mode hops are the largest single cause at every level, 3,082 buffers in all. Stitching
by location puts neighbouring scan flops next to each other in a chain, so a hop has almost no wire
and its hold need is met by buffers. These hops were not timed one by one (section 4).

The crossbar's 2,170 decoder-input buffers are 1,177 on ``dec_wr_vec``, 465 on ``dec_wr_addr``, 391
on ``dec_rd_addr``, 82 on ``dec_rd_coef``, 32 on ``dec_rd_valid``, 19 on ``dec_wr_coef`` and 4 on
``dec_wr_valid``. The comparison layout of the plan, section 5.2, put 1,019 of the decoder-input
buffers and 1,226 in all down to the -20 ps allowance. The top's 595 buffers on ``dec_rsp_vec``
lie between the crossbar's response pins and the top's ports, and its 637 on the slices'
``conv_e_rsp_vec`` outputs lie ahead of the converter's registers. The slice whose pins are
farthest from the converter carries the fewest (36 for ``u_slice_0``, against 233 and 236 for the
south row).

Of the 8,426 hold buffers, 3,082 are shift-mode hops, 610 lie between registers, 54 end on logic
and 4,680 guard ports or partition pins. A later area and power recovery would start with the
decoder inputs, whose allowance the plan already finds larger than the measured arrivals need, and
with the scan hops.

4 Not run
=========

The netlist shows where a buffer sits, not which check made the router place it. Whether a scan
hop is needed in the shift mode alone, and how much of a port row comes from the port's budget
rather than the clock latency at its register, were not timed. Chains that end on logic only were
not followed to their register. The 1.10 GHz revision adds two hold buffers to the crossbar, which
its setup repair placed where its own changes took hold slack, and none to the other levels (R14).
Its counts were not made apart.
