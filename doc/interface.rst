..
   ----------------------------------------------------------------------
   interface.rst
   Ports, registers and behaviour of Sylph-NBMS
   ----------------------------------------------------------------------

==================================
Sylph-NBMS interface specification
==================================

----------
1 Overview
----------

Sylph-NBMS stores one codeword of up to 8,192 GF(32) symbols between a soft detector and a nonbinary
LDPC decoder. Each symbol has a detector vector D and an extrinsic vector E. The decoder writes
messages, which are merged into E, and reads merge(D, E), both through a multiplication by the
edge's field coefficient. The detector loads D as bit LLRs and receives E as bit LLRs. An AHB-Lite
register block starts the phases of operation and reports status.

This document specifies what is seen at the ports and registers with two merge lanes a slice
(``LANES`` = 2), and section 13 gives what changes with one. The decoder and detector ports are on
``core_clk`` and the register block is on ``fabric_clk``. A transfer on a valid/ready port
handshakes at a rising edge at which valid and ready are both high. Delays are counted in rising
edges from the handshake, which is edge 0. A bus that carries a W-bit field for each of several
ports holds bit k of port p's field at bit W p + k.

-----------
2 Top ports
-----------

The ports of ``nbms_top`` are listed below.

=================  ===  =====  ======  =====================================================
Port               Dir  Width  Clock   Meaning
=================  ===  =====  ======  =====================================================
``core_clk``       in   1              core clock
``fabric_clk``     in   1              register block clock (HCLK)
``core_rst_n``     in   1      async   core reset, active low
``scan_en``        in   1              scan shift enable, 0 in operation
``test_mode``      in   1              test mode, 0 in operation
``scan_in``        in   24             scan chain inputs
``scan_out``       out  24             scan chain outputs, 0 in the RTL until the chains are
                                       stitched
``dec_wr_valid``   in   8      core    write message valid, one bit a port
``dec_wr_ready``   out  8      core    write ready, all bits equal
``dec_wr_vec``     in   256    core    message vector, 32 bits a port
``dec_wr_addr``    in   104    core    symbol address, 13 bits a port
``dec_wr_coef``    in   40     core    edge coefficient, 5 bits a port
``dec_rd_valid``   in   8      core    read request valid
``dec_rd_ready``   out  8      core    read ready, all bits equal to ``dec_wr_ready``
``dec_rd_addr``    in   104    core    symbol address
``dec_rd_coef``    in   40     core    edge coefficient
``dec_rsp_valid``  out  8      core    read response, a one-cycle pulse
``dec_rsp_vec``    out  256    core    response vector
``det_in_valid``   in   1      core    detector beat valid
``det_in_ready``   out  1      core    detector beat ready
``det_in_llr``     in   60     core    ten bit LLRs (section 10)
``det_out_valid``  out  1      core    beat to the detector valid
``det_out_ready``  in   1      core    beat to the detector ready
``det_out_llr``    out  60     core    ten bit LLRs
``ahb_hresetn``    in   1      fabric  HRESETn, synchronous
``ahb_hsel``       in   1      fabric  HSEL
``ahb_haddr``      in   12     fabric  HADDR, byte address
``ahb_htrans``     in   2      fabric  HTRANS
``ahb_hwrite``     in   1      fabric  HWRITE
``ahb_hsize``      in   3      fabric  HSIZE
``ahb_hburst``     in   3      fabric  HBURST
``ahb_hprot``      in   4      fabric  HPROT
``ahb_hwdata``     in   32     fabric  HWDATA
``ahb_hready``     in   1      fabric  HREADY
``ahb_hreadyout``  out  1      fabric  HREADYOUT
``ahb_hresp``      out  1      fabric  HRESP
``ahb_hrdata``     out  32     fabric  HRDATA
``irq``            out  1      fabric  interrupt, active high
=================  ===  =====  ======  =====================================================

``scan_en`` and ``test_mode`` must be 0 in operation. The scan chains are listed in the Sylph-NBMS
integration notes, section 6.

---------------
3 Vector format
---------------

A vector holds the four most likely symbols of one symbol position in ascending magnitude, as 5-bit
indices with 4-bit magnitudes relative to the best entry. The best entry has magnitude 0, which is
not stored. The fields are as follows.

=====  =====  ==================
Bits   Field  Meaning
=====  =====  ==================
31:27  idx0   most likely symbol
26:22  idx1   second
21:17  idx2   third
16:12  idx3   fourth
11:8   mag1   magnitude of idx1
7:4    mag2   magnitude of idx2
3:0    mag3   magnitude of idx3
=====  =====  ==================

A valid vector has four different indices and ``mag1 <= mag2 <= mag3``. The all-zero word is the
empty vector, EMPTY, which no valid vector equals. The store does not check vectors and applies the
rules below to any word.

-------
4 Merge
-------

The merge of two vectors, merge(A, B), is formed as follows, with A the first operand.

1. If A is EMPTY the result is B, bit for bit. Otherwise, if B is EMPTY the result is A.
2. Otherwise eight candidates are formed, positions 0 to 3 from A's entries 0 to 3 and positions 4
   to 7 from B's entries 0 to 3, each with an index and a 5-bit sum. Entry 0 of each vector has
   magnitude 0.

   * For entry i of A, the lowest entry j of B with the same index, if there is one, gives the sum
     magA[i] + magB[j]. Otherwise the sum is magA[i] + 15.
   * An entry j of B whose index appears in A is dropped. Otherwise its sum is 15 + magB[j].

3. The kept candidates are sorted ascending by sum, then by index, then by position, and the first
   four are kept. There are always at least four, since A's four are never dropped.
4. The result's idx_k is the index of the k-th kept candidate, and mag_k = min(15, sum_k - sum_0)
   for k = 1 to 3.

A read returns merge(D, E). A write stores merge(E, V), where E is the stored vector and V the
incoming vector after the multiplication of section 5.

For example, A = 0x19C34259 (indices 3, 7, 1, 20, magnitudes 2, 5, 9) and B = 0x38D81466 (indices 7,
3, 12, 1, magnitudes 4, 6, 6) give the sums 4, 2, 11 and 24 for A's entries and 21 for index 12 of
B, and merge(A, B) = 0x38C2C29F (indices 7, 3, 1, 12, magnitudes 2, 9, 15).

-------------------------
5 GF(32) and coefficients
-------------------------

Indices are elements of GF(32) in polynomial form over the primitive polynomial x^5 + x^2 + 1, bit k
being the coefficient of x^k. Addition is XOR. gf_mul(a, c) is polynomial multiplication modulo that
polynomial, and gf_inv(c) is the multiplicative inverse of a non-zero c. For example, gf_mul(2,
16) = 5 and gf_inv(2) = 18.

A read response carries merge(D, E) with each index multiplied by the request's coefficient. A write
multiplies each index of its vector by gf_inv(coef) before the merge. Magnitudes are not changed,
and index 0 stays 0, so EMPTY stays EMPTY. The merged vector of section 4, read with coefficient 2,
returns 0x7185829F. This is the permutation-node arithmetic of G. Sarkis, S. Mannor and W. J. Gross,
"Stochastic Decoding of LDPC Codes over GF(q)", section III-D. A coefficient of 0 is an error
(section 11).

-------------
6 Address map
-------------

A 13-bit symbol address ``a`` places a symbol in a slice, a lane and an E SRAM, and two requests
meet on a resource when the bits listed below are equal.

=============  ===========  =============================================
Resource       Equal bits   Meaning
=============  ===========  =============================================
slice          ``a[1:0]``   ``u_slice_0`` to ``u_slice_3``
crossbar lane  ``a[2:0]``   lane ``a[2]`` of slice ``a[1:0]``
E bank         ``a[3:0]``   one single-port E SRAM of that lane
E word         ``a[11:0]``  two symbols, ``a[12]`` = 0 and 1, 4,096 apart
symbol         ``a[12:0]``  one D and one E vector
=============  ===========  =============================================

The slice-local address is ``la = a[12:2]``. The SRAM map inside a slice is given in the Sylph-NBMS
specification, section 2.

---------------------
7 Phases and commands
---------------------

The core runs one phase at a time. The phases and the ports that each opens are listed below.

======  ===========  =============  ==============  ================================================
Phase   STATUS[2:0]  Decoder ports  Detector ports  The phase ends
======  ===========  =============  ==============  ================================================
IDLE    000          closed         closed          when a command starts a phase
CLEAR   001          closed         closed          after 256 cycles that write every E word EMPTY,
                                                    and a drain
DETECT  010          closed         open            after N/2 beats each way and the D flush
                                                    (section 10)
DECODE  100          open           closed          after STOP and a drain of every accepted request
======  ===========  =============  ==============  ================================================

CLEAR writes one E word address a cycle for 256 cycles from the edge at which it acts, and returns to
IDLE 265 cycles after that edge. DETECT returns to IDLE at most 20 cycles after the later of its last
``det_in`` and ``det_out`` beats. DECODE returns to IDLE no earlier than 9 cycles after STOP acts.
It returns at that edge, or at most 4 cycles after the later of the drain's last E write and the
edge that loads its last response into its port register, whichever is later.

A command that acts at the edge at which a phase returns to IDLE still finds that phase, and is
handled as in it, so a CLEAR, DETECT or DECODE there is refused with ERR_CMD.

A closed port holds its ready and valid outputs low (``dec_wr_ready``, ``dec_rd_ready``,
``dec_rsp_valid``, ``det_in_ready``, ``det_out_valid``). At the end of DECODE, every request that
handshook before ready fell completes, and every read gets its response, before the phase returns to
IDLE.

Commands are written to the COMMAND register and act in the core as follows.

====  ============  =========  =============================================================
Code  Command       Acts in    Action
====  ============  =========  =============================================================
1     CLEAR         IDLE       starts CLEAR, which sets every E vector to EMPTY and leaves D
                               unchanged
2     DETECT        IDLE       latches N from LENGTH and starts a detector pass
3     DECODE        IDLE       latches N from LENGTH and opens the decoder ports
4     STOP          DECODE     closes the decoder ports and drains
5     CLEAR_ERRORS  any phase  clears ERR_COEF, ERR_ADDR, ERR_CMD and CMD_DROPPED
====  ============  =========  =============================================================

A command that does not act in the current phase is acknowledged without acting and sets ERR_CMD. N
stays latched for the whole phase, and a LENGTH write during a phase does not change it. A codeword
is loaded by CLEAR and DETECT, decoded by DECODE and STOP, and each further global iteration runs
DETECT and DECODE again. E keeps its merged values until the next CLEAR, and each detector pass
rewrites D.

----------------
8 Register block
----------------

The register block is an AHB-Lite slave on ``fabric_clk`` with 32-bit registers at byte offsets in
``ahb_haddr[11:0]``. Its registers are listed below. Bits not listed read 0, and writes to them are
ignored.

+--------+------------+-------------+-------------------------+------------------------------------+
| Offset | Name       | Access      | Reset                   | Fields                             |
+========+============+=============+=========================+====================================+
| 0x000  | ID         | RO          | 0x4E42_4D53             | constant, "NBMS" in ASCII          |
+--------+------------+-------------+-------------------------+------------------------------------+
| 0x004  | CONFIG     | RO          | 0x0020_0042             | [3:0] LANES (2), [7:4] slices (4), |
|        |            |             |                         | [21:8] longest codeword (8,192)    |
+--------+------------+-------------+-------------------------+------------------------------------+
| 0x008  | LENGTH     | RW          | 0x0000_2000             | [13:0] N, the codeword length for  |
|        |            |             |                         | the next DETECT or DECODE          |
+--------+------------+-------------+-------------------------+------------------------------------+
| 0x00C  | COMMAND    | WO, reads 0 | 0x0000_0000             | [2:0] command code (section 7)     |
+--------+------------+-------------+-------------------------+------------------------------------+
| 0x010  | STATUS     | RO          | 0x0000_0020 while the   | fields below                       |
|        |            |             | core is in reset        |                                    |
+--------+------------+-------------+-------------------------+------------------------------------+
| 0x014  | IRQ_ENABLE | RW          | 0x0000_0000             | [0] DONE, [1] ERROR                |
+--------+------------+-------------+-------------------------+------------------------------------+
| 0x018  | IRQ_STATUS | RW1C        | 0x0000_0000             | [0] DONE, [1] ERROR                |
+--------+------------+-------------+-------------------------+------------------------------------+

The STATUS fields are listed below. All but CMD_PENDING come from the core through two-flop
synchronizers and lag it by two or three ``fabric_clk`` cycles. A read returns STATUS as it stands
in the address phase of the read.

===  ===========  ==============================================================================
Bit  Name         Meaning
===  ===========  ==============================================================================
0    CLEAR        CLEAR phase
1    DETECT       DETECT phase
2    DECODE       DECODE phase (bits 2:0 all 0 in IDLE)
4    CMD_PENDING  a command has been written and its crossing handshake has not returned to rest
5    CORE_RESET   the core is in reset
8    ERR_COEF     sticky, a decoder request had coefficient 0
9    ERR_ADDR     sticky, a decoder request had an address at or above N
10   ERR_CMD      sticky, a command did not act in its phase
11   CMD_DROPPED  sticky, a command pending at the end of a core reset was dropped
===  ===========  ==============================================================================

CMD_PENDING rises at the end of the wait state of an accepted COMMAND write, so a read in the
transfer right after the write returns it as 1. It falls when the request of the crossing and the
synchronized acknowledge are both low again. By then the core has acted on the command or dropped
it, and the phase bits and ERR_CMD show the result, so software that has written a command polls
STATUS until CMD_PENDING is 0 and then reads the phase. A command that reaches the core while a
phase runs is handled as section 7 states: STOP acts in DECODE and CLEAR_ERRORS in any phase, and
any other command is acknowledged without acting and sets ERR_CMD, so a running phase is never
ended early or restarted. The sticky error bits are kept in the core, so a core reset clears them and a fabric reset does
not.

The outcome of each kind of access is listed below. The value written to LENGTH or COMMAND is
registered and checked in one wait state, and every other check is made in the address phase, so no
other access waits. ERROR is the two-cycle response, ``ahb_hreadyout`` low with ``ahb_hresp`` high
and then both high, and it follows the wait state where there is one. A transfer answered with ERROR
changes nothing. ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata`` and ``irq`` come from registers,
so no input reaches them in the cycle in which it arrives.

+--------------------------------------------+----------+-------------+----------------------------+
| Access                                     | Response | Wait states | Effect                     |
+============================================+==========+=============+============================+
| HTRANS IDLE or BUSY                        | OKAY     | 0           | none                       |
+--------------------------------------------+----------+-------------+----------------------------+
| word read of a register in the map         | OKAY     | 0           | the register's value       |
|                                            |          |             | (COMMAND reads 0)          |
+--------------------------------------------+----------+-------------+----------------------------+
| word write of LENGTH with an even value    | OKAY     | 1           | LENGTH takes it            |
| from 2 to 8,192                            |          |             |                            |
+--------------------------------------------+----------+-------------+----------------------------+
| word write of IRQ_ENABLE                   | OKAY     | 0           | IRQ_ENABLE takes bits 1:0  |
+--------------------------------------------+----------+-------------+----------------------------+
| word write of IRQ_STATUS                   | OKAY     | 0           | bits written with 1 are    |
|                                            |          |             | cleared                    |
+--------------------------------------------+----------+-------------+----------------------------+
| word write of COMMAND with a value from 1  | OKAY     | 1           | the command is sent to the |
| to 5, CMD_PENDING and CORE_RESET both 0    |          |             | core                       |
+--------------------------------------------+----------+-------------+----------------------------+
| HSIZE other than word                      | ERROR    | 0           | none                       |
+--------------------------------------------+----------+-------------+----------------------------+
| offset not in the map, unaligned offsets   | ERROR    | 0           | none                       |
| included                                   |          |             |                            |
+--------------------------------------------+----------+-------------+----------------------------+
| write to ID, CONFIG or STATUS              | ERROR    | 0           | none                       |
+--------------------------------------------+----------+-------------+----------------------------+
| write to LENGTH of any other value         | ERROR    | 1           | LENGTH unchanged           |
+--------------------------------------------+----------+-------------+----------------------------+
| write to COMMAND of any other value,       | ERROR    | 1           | discarded                  |
| CMD_PENDING and CORE_RESET both 0          |          |             |                            |
+--------------------------------------------+----------+-------------+----------------------------+
| write to COMMAND while CMD_PENDING or      | ERROR    | 0           | discarded                  |
| CORE_RESET is 1                            |          |             |                            |
+--------------------------------------------+----------+-------------+----------------------------+

Only the register's field is taken from a LENGTH or COMMAND write (``ahb_hwdata[13:0]`` and
``ahb_hwdata[2:0]``), and the bits above it are ignored. A read in the transfer right after a write
to the same register returns the register as that write left it. A transfer is taken when ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are high at a rising edge. SEQ is handled as NONSEQ, and HBURST
and HPROT are ignored. A COMMAND write is refused on CMD_PENDING and CORE_RESET as they stand in its
address phase. A COMMAND write answered with ERROR never reaches the core and sets no status bit.

IRQ_STATUS.DONE is set when a phase ends and when a core reset stops a phase. IRQ_STATUS.ERROR is
set when the core sets one of the sticky bits STATUS[11:8] from 0, or sets one in the cycle in which
CLEAR_ERRORS acts. A bit that is already 1 and is set again raises no ERROR. The register block
takes these events from the synchronized status and from three toggles that cross with it through
the same synchronizer. The core flips the done toggle at the end of every phase, and a toggle of
ERR_COEF and one of ERR_ADDR at every setting of that bit as above. DONE is set when the phase bits
go from non-zero to all zero as the fabric sees them, or when the done toggle differs from its value
one ``fabric_clk`` cycle earlier. ERROR is set when any of STATUS[11:8] rises as the fabric sees it,
or when either error toggle differs in the same way. A phase that the next one follows within one
``fabric_clk`` cycle, and an ERR_COEF or ERR_ADDR that CLEAR_ERRORS clears and a request sets again
within one cycle, therefore still raise their interrupt. ERR_CMD and CMD_DROPPED have no toggle,
since each stays 0 for at least a command handshake or a core reset before the core sets it, and the
fabric always sees that. A change of a toggle is not taken while the fabric sees CORE_RESET at 1,
since the core's reset returns the toggles to 0 (section 12.1), nor at the first ``fabric_clk``
edge after a fabric reset (section 12.2). In hardware the toggle and the level of one event may be
sampled one edge apart, and the bit is then set at two successive edges. An event in the same cycle
as a write that clears its bit leaves the bit set. ``irq`` is high while a bit is set in both
IRQ_STATUS and IRQ_ENABLE, one ``fabric_clk`` cycle later, since ``irq`` is registered.

-------------------
9 Decoder interface
-------------------

9.1 Requests and batches
~~~~~~~~~~~~~~~~~~~~~~~~

The decoder has eight write ports and eight read ports. A write message carries a vector, an address
and a coefficient, and a read request an address and a coefficient. The sixteen ready bits are
equal, come from a register and do not depend on valid in the same cycle. The batch queue holds four
batches. At each edge in DECODE, ready for the next cycle is set from the queue's count before the
edge, counting one more batch whenever ready is high, since a batch may arrive at that edge: ready
goes low when that count reaches four and the head batch does not leave the queue at the edge. With
three batches queued and ready high, ready is therefore low for one cycle even when no batch
arrived. Outside DECODE ready is low. Ready rises at the edge after the one at which DECODE acts (C5
in the edges of section 12.1.1), so the first batch can handshake at C6. It falls at the edge after
the one at which STOP acts, so a batch can still handshake at that edge, and that batch completes.
Valid, address, vector and coefficient are sampled only at a handshake edge. All requests that
handshake at one edge form a batch of up to eight writes and eight reads.

9.2 Issue order
~~~~~~~~~~~~~~~~~~

Batches are issued in acceptance order. A lane issues only from the oldest batch that is not
yet fully issued, the head batch, and the next batch starts in the cycle after the last request
of the head batch has been issued. Inside a batch, requests to one lane are issued one a
cycle, write ports first in ascending port order and then read ports in ascending port order. Lanes
issue independently of each other.

The slice reads E two edges after a request is issued and writes it seven edges after a write is
issued. The request that is next in its lane is held while one of the rules below fires, and the
later requests of its lane are held with it.

1. Bank rule. The rule fires when a write to the same E bank was issued at edge t - 5, where t
   is the edge at which the request would be issued, because that write's E write and the
   request's E read would both fall at edge t + 2. The request and its lane then wait exactly two
   cycles, and the rules are applied again at edge t + 2.
2. Hazard rule. The rule fires when a write issued to the same lane at one of the edges t - 5 to
   t - 1 has the request's symbol, for a read, or the request's E word, for a write.

A issued operation never stalls. A read issued at edge t is sampled by the decoder at edge
t + 8. A request is uncontended when the queue holds no earlier batch, it is first of its lane in
its batch and no rule fires, and it is then issued at edge 1. The order and the rules are
model-checked as the Sylph-NBMS protocol model describes.

9.3 Requests that meet
~~~~~~~~~~~~~~~~~~~~~~

Every request takes effect in acceptance order, and the requests of one batch in the order of
section 9.2, so no order is left free. The outcomes where requests meet are listed below.

+-----------------------------------------------+--------------------------------------------------+
| Case                                          | Outcome                                          |
+===============================================+==================================================+
| read and write of one symbol, in different    | the later request sees the earlier one, so a     |
| batches                                       | read accepted after the write returns the merged |
|                                               | vector and a read accepted before it does not    |
+-----------------------------------------------+--------------------------------------------------+
| read and write of one symbol, in one batch    | the write is issued first, and the read          |
|                                               | returns the merged vector                        |
+-----------------------------------------------+--------------------------------------------------+
| two writes to one symbol or one E word, in    | the lower port goes first, and the second write  |
| one batch                                     | is merged onto the result of the first           |
+-----------------------------------------------+--------------------------------------------------+
| two writes to one symbol or one E word, in    | merged in acceptance order                       |
| different batches                             |                                                  |
+-----------------------------------------------+--------------------------------------------------+
| write to one symbol of an E word and read of  | the read is not held and returns the vector of   |
| the other                                     | its symbol, which the write does not change      |
+-----------------------------------------------+--------------------------------------------------+
| two reads of one symbol                       | both return the same vector unless a write is    |
|                                               | ordered between them, and in one batch the lower |
|                                               | port goes first                                  |
+-----------------------------------------------+--------------------------------------------------+
| several requests to one lane in one batch     | one a cycle in the order of section 9.2, each    |
|                                               | adding a cycle to the batch                      |
+-----------------------------------------------+--------------------------------------------------+
| requests to one E bank                        | the bank rule may delay the later request by two |
|                                               | cycles, and no value changes                     |
+-----------------------------------------------+--------------------------------------------------+
| read that handshakes 1 to 5 edges after an    | held by the hazard rule, it returns the merged   |
| uncontended write to its symbol               | vector more than 9 edges after its handshake     |
+-----------------------------------------------+--------------------------------------------------+
| responses on one port                         | in the order of that port's reads                |
+-----------------------------------------------+--------------------------------------------------+
| responses on different ports                  | independent, and several can come in one cycle   |
+-----------------------------------------------+--------------------------------------------------+
| decoder traffic and detector or clear traffic | cannot meet, since phases never overlap          |
+-----------------------------------------------+--------------------------------------------------+

9.4 Responses
~~~~~~~~~~~~~

A read's response is a one-cycle pulse on ``dec_rsp_valid[p]`` with the vector on
``dec_rsp_vec[p]``. There is no back-pressure, so the decoder must take each response in its cycle.
Each accepted read gets exactly one response.

9.5 Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~

An uncontended read is sampled by the decoder 9 edges after its handshake. A write is visible to a
read of the same symbol that handshakes 6 or more edges after it, and such a read, if uncontended,
returns at latency 9 with the merge in it.

When port p carries addresses with ``a[2:0] = p`` and no port idles, a batch is issued in each
cycle, ready stays high, and 24,576 messages pass in 3,072 cycles each way. An idle cycle costs at
most its own cycle and two two-cycle waits of the bank rule, since the request at the head of a lane
can meet the bank rule against the write five edges back and again against the write two messages
later (Sylph-NBMS protocol model, section 2). A bank wait counts as contention, so a read that
follows an idle cycle in a write stream can return later than 9 edges (13 in the worst case).

---------------------
10 Detector interface
---------------------

10.1 Beats
~~~~~~~~~~

Beat b of a pass carries symbols 2b and 2b + 1 in both directions, with the layout below.

=========================  =============================
Bits                       Content
=========================  =============================
6k+5:6k, k = 0 to 4        LLR of bit k of symbol 2b
30+6k+5:30+6k, k = 0 to 4  LLR of bit k of symbol 2b + 1
=========================  =============================

An LLR is 6-bit two's complement, L = log(P(bit = 0) / P(bit = 1)), and the hard decision is 1 where
L < 0. Bit k of a symbol is its coefficient of x^k.

10.2 Pass
~~~~~~~~~

A DETECT command latches N from LENGTH. The pass takes N/2 beats on ``det_in``, symbols 0 to N - 1
in order, and writes their D vectors. ``det_in_ready`` is high from the start of the pass until N/2
beats have been taken, without a gap. At the same time the pass sends N/2 beats on ``det_out``,
carrying the E vectors of symbols 0 to N - 1 in order, marginalized to bit LLRs. ``det_in_ready``
rises at the edge after the one at which DETECT acts (C5 in the edges of section 12.1.1), and
``det_out_valid`` first rises at the ninth edge after it (C13). From then ``det_out_valid`` stays
high, holding its data until each handshake, until N/2 beats have been sent, so the beats are
continuous while ``det_out_ready`` is high.

When both directions are complete, the partly filled D words are written, and the phase returns to
IDLE. A full pass of 8,192 symbols takes 4,096 beats each way while the detector is always valid and
ready. The pass does not change E. Afterwards D holds the converted input for symbols 0 to N - 1,
and D of a symbol at or above N is not specified. A pass waits for its beats without a time limit,
and only a core reset ends a pass whose beats do not come.

10.3 Bits to vector
~~~~~~~~~~~~~~~~~~~

Each symbol of a ``det_in`` beat is converted as follows.

1. r_k = min(15, abs(L_k) >> 1) for k = 0 to 4, where abs(-32) = 32, and h is the hard-decision
   symbol.
2. The bit positions are sorted ascending by (r_k, k), and a, b and c are the first three.
3. idx0 = h, idx1 = h ^ 2^a, idx2 = h ^ 2^b, and idx3 = h ^ 2^c if r_c <= r_a + r_b, otherwise
   h ^ 2^a ^ 2^b.
4. mag1 = r_a, mag2 = r_b and mag3 = min(15, r_c, r_a + r_b).

10.4 Vector to bits
~~~~~~~~~~~~~~~~~~~

Each symbol of a ``det_out`` beat is converted from its E vector V as follows.

1. If V is EMPTY, every LLR is 0.
2. Otherwise, for each bit j, m1 is the least magnitude of the entries whose index has bit j set, or
   15 if there is none, and m0 is the same for bit j clear. Entry 0 has magnitude 0.
3. L_j = 2 (m1 - m0), in the range -30 to 30.

For example, the LLRs 9, -4, 20, -31 and 2 for bits 0 to 4 give h = 10 and r = 4, 2, 10, 15, 1,
hence the vector 0x56918123 (indices 10, 26, 8, 24, magnitudes 1, 2, 3). That vector converts back
to the LLRs 30, -4, 30, -30 and 2.

--------------
11 Error cases
--------------

The error cases and their outcomes are listed below. Register accesses are covered in section 8.

+-------------------------------------+------------------------------------+-----------------------+
| Case                                | Outcome                            | Status                |
+=====================================+====================================+=======================+
| decoder write with coefficient 0    | dropped, the store does not change | ERR_COEF              |
+-------------------------------------+------------------------------------+-----------------------+
| decoder write with address at or    | dropped, the store does not change | ERR_ADDR              |
| above N                             |                                    |                       |
+-------------------------------------+------------------------------------+-----------------------+
| decoder read with coefficient 0     | EMPTY, in its place in the port's  | ERR_COEF              |
|                                     | response order                     |                       |
+-------------------------------------+------------------------------------+-----------------------+
| decoder read with address at or     | EMPTY, in its place in the port's  | ERR_ADDR              |
| above N                             | response order                     |                       |
+-------------------------------------+------------------------------------+-----------------------+
| request with both faults            | as above                           | ERR_COEF and ERR_ADDR |
+-------------------------------------+------------------------------------+-----------------------+
| decoder valid outside DECODE        | no handshake, since ready is low   | none                  |
+-------------------------------------+------------------------------------+-----------------------+
| detector valid outside DETECT       | no handshake, since ready is low   | none                  |
+-------------------------------------+------------------------------------+-----------------------+
| command that does not act in the    | acknowledged without acting        | ERR_CMD               |
| current phase                       |                                    |                       |
+-------------------------------------+------------------------------------+-----------------------+
| command pending when a core reset   | acknowledged without acting        | CMD_DROPPED           |
| ends                                |                                    |                       |
+-------------------------------------+------------------------------------+-----------------------+
| LENGTH write of an odd value, or    | ERROR response                     | none                  |
| below 2, or above 8,192             |                                    |                       |
+-------------------------------------+------------------------------------+-----------------------+
| COMMAND write of a code other than  | ERROR response                     | none                  |
| 1 to 5                              |                                    |                       |
+-------------------------------------+------------------------------------+-----------------------+
| COMMAND write while CMD_PENDING or  | ERROR response                     | none                  |
| CORE_RESET is 1                     |                                    |                       |
+-------------------------------------+------------------------------------+-----------------------+

An erroneous read returns no earlier than 9 edges after its handshake. How an erroneous request
affects the issue timing of other requests in its lane is not specified, but it changes no other
request's value or order.

ERR_COEF and ERR_ADDR are set at the third ``core_clk`` edge after the handshake of the erroneous
request. An error that sets its bit at the edge at which CLEAR_ERRORS acts (C4 in the edges of
section 12.1.1) is ordered after the clear, so the bit stays 1 and IRQ_STATUS.ERROR is set. A
request that handshakes at C0 or earlier sets its bit no later than C3, and CLEAR_ERRORS clears it.
ERR_CMD is set at the edge at which the refused command acts (C4), and CMD_DROPPED at R4 (section
12.1.1). In hardware CLEAR_ERRORS may act one edge earlier or later (section 12.1.1), and the
boundary between C0 and C1 moves with it.

---------
12 Resets
---------

12.1 Core reset alone
~~~~~~~~~~~~~~~~~~~~~

``core_rst_n`` must be held low for at least 8 ``core_clk`` cycles with the clock running. The
effects are listed below.

+------------------------------+--------------------------------+----------------------------------+
| Item                         | While ``core_rst_n`` is low    | After its release                |
+==============================+================================+==================================+
| decoder and detector ports   | ready and valid outputs low    | closed, since the phase is IDLE, |
|                              | from the second or third       | until a command opens them       |
|                              | ``core_clk`` edge after the    |                                  |
|                              | fall                           |                                  |
+------------------------------+--------------------------------+----------------------------------+
| requests and beats in flight | dropped, reads get no response | none                             |
+------------------------------+--------------------------------+----------------------------------+
| phase                        | IDLE                           | IDLE                             |
+------------------------------+--------------------------------+----------------------------------+
| sticky error bits            | cleared                        | 0                                |
+------------------------------+--------------------------------+----------------------------------+
| register block               | runs on, STATUS.CORE_RESET     | COMMAND writes answer ERROR      |
|                              | reads 1 once synchronized, and | until STATUS.CORE_RESET reads 0  |
|                              | IRQ_STATUS.DONE is set if a    |                                  |
|                              | phase was running              |                                  |
+------------------------------+--------------------------------+----------------------------------+
| COMMAND written before or    | acted on if the sequencer took | a command that was not acted on  |
| while the pin falls          | it before its logic took the   | is acknowledged without acting,  |
|                              | reset, else held (section      | CMD_DROPPED set (section 12.1.1) |
|                              | 12.1.1)                        |                                  |
+------------------------------+--------------------------------+----------------------------------+
| SRAMs                        | not cleared                    | a vector that a cut write was    |
|                              |                                | storing is undefined, so the     |
|                              |                                | codeword is loaded again by      |
|                              |                                | CLEAR and DETECT                 |
+------------------------------+--------------------------------+----------------------------------+

Both edges of the pin are synchronized to ``core_clk``, so the ready and valid outputs change only
at a rising ``core_clk`` edge, never when the pin moves. After the pin falls they go low at the
second rising edge, or at the third when the fall is close to an edge. A handshake at the first or
second edge after the fall is a normal handshake, and its request is then dropped with the others
in flight: a read gets no response, and a write may or may not reach the SRAM. The logic behind the
ports takes the reset one edge after the ports close, so no port handshakes while it is in reset.
With ``test_mode`` at 1 the pin drives the reset and the port gating directly.

The core leaves reset at the second or third ``core_clk`` edge after the pin rises. A decoder or
detector valid in the first cycle after that is not taken, because the phase is IDLE.

12.1.1 A command against the core reset
'''''''''''''''''''''''''''''''''''''''

The edges are named as follows. All are rising edges.

==========  ==============================================================================
Edge        Definition
==========  ==============================================================================
W           the ``fabric_clk`` edge that ends the wait state of an accepted COMMAND write,
            the first edge after its address phase; the crossing's request and CMD_PENDING
            rise there
C1, C2, ..  the ``core_clk`` edges after W; C0 is the last one at or before W, C-1 the one
            before it, and so on
n           the index of the last ``core_clk`` edge before the fall of ``core_rst_n``, so
            the first edge after the fall is C(n+1); n is negative when the pin falls
            before C0
F1          the first ``fabric_clk`` edge after C4
R1, R2, ..  the ``core_clk`` edges after the rise of ``core_rst_n``
==========  ==============================================================================

In a simulation without metastability, and with no ``core_clk`` edge at the same instant as the
fall or the rise of the pin (an edge at the same instant as W counts as C0), the design behaves as
follows.

* The request reaches the sequencer at C2, and the sequencer acts at C4: it raises its
  acknowledge and does what section 7 gives for the command in the current phase (from IDLE, a
  DECODE enters the phase).
* The ports close at C(n+2), and the sequencer takes the reset at C(n+3) and at every edge up to
  R2 (the partitions behind it one edge later). The reset lowers the acknowledge and the phase
  bits. The sequencer runs again from R3.
* The command is acted on when C4 comes before C(n+3), that is when n is 2 or more. Otherwise its
  request is still high when the sequencer runs again: the sequencer acknowledges it without acting at
  R4 and sets CMD_DROPPED.
* The fabric samples the acknowledge and the phase bits through a two-flop synchronizer. If no
  ``fabric_clk`` edge falls after C4 and at or before C(n+3), it misses them both, keeps the
  request high, and the command is dropped at R4 as above although the sequencer acted. With a
  4 ns ``fabric_clk`` and a ``core_clk`` period of at least 0.8 ns and below 1.0 ns, F1 is W + 4 ns
  and comes before C6, so this happens only at n = 2, when W + 4 ns comes after C5.
* Once the fabric has sampled the acknowledge at F1, it lowers the request at F1 + 8 ns, and the
  core sees the fall at the second ``core_clk`` edge after that. If the sequencer runs again
  (R3) no later than the first ``core_clk`` edge after F1 + 8 ns, the sequencer still sees the
  request and drops it too, so DONE and CMD_DROPPED are both set. A pin held low until F1 + 8 ns
  or later never gives this, and at ``core_clk`` periods from 0.90909 to 1.0 ns a hold of 12
  cycles or more never does; at the minimum hold of 8 cycles it occurs for small n.

The outcome as it is read at the registers, in simulation:

=======  ============================================  ============================================
n        Sequencer and ports                           Outcome
=======  ============================================  ============================================
-1 or    does not act                                  dropped
less
0, 1     does not act                                  dropped
2        acts at C4, the edge at which the ports       acted if W + 4 ns is at or before C5,
         close; the reset ends the phase at C5, so     dropped if it is after C5
         no port handshakes, no SRAM word is
         cleared and the detector does not start
3 to 7   acts at C4; the phase runs n - 1 cycles and   acted
         the ports close at C(n+2)
8 or     as above                                      acted
more
=======  ============================================  ============================================

The two outcomes are told apart by the status, read once CMD_PENDING and CORE_RESET both read 0:

* acted: the phase ran and the reset ended it. IRQ_STATUS.DONE is set and CMD_DROPPED is clear.
  ERR_CMD reads 0 even for a command that section 7 refuses in its phase, since the reset clears
  the sticky bits at C(n+3), after C4.
* dropped: the command is acknowledged without acting at R4. CMD_DROPPED and IRQ_STATUS.ERROR are
  set, and the command sets no DONE. At n = 2 the sequencer ran the phase for the one cycle from
  C4 to C5, which has no effect at the ports or in the SRAMs.

In hardware each synchronizer on the way may take its input one edge of its own clock earlier or
later than the simulation does, where the input moves close to that edge: the request synchronizer
(the sequencer then acts at C3, C4 or C5), the reset synchronizer (the ports close and the logic
takes the reset one edge earlier or later), and the fabric's status synchronizer (a pulse of the
acknowledge and the phase bits that is no longer than one ``fabric_clk`` cycle may be missed).
Either outcome may then occur for n from 0 to 7. For n of -1 or less the command is always
dropped, and for n of 8 or more always acted on, since the phase then lasts at least five
``core_clk`` cycles, more than one ``fabric_clk`` cycle. Inside that window the acknowledge and the
phase bits are separate synchronizer flops, so hardware may also read DONE with CMD_DROPPED, or
neither, and a command read as dropped may have run its phase for up to n + 1 cycles. Software
that writes a command while it may reset the core therefore loads the codeword again after the
reset, as it does after any cut phase.

12.1.2 Status after the core reset
''''''''''''''''''''''''''''''''''

STATUS bits other than CMD_PENDING cross from the core through two-flop synchronizers. A read whose
address phase ends at ``fabric_clk`` edge T returns each of them as the core held it just before the
``fabric_clk`` edge T - 8 ns. In hardware the change may be seen one read earlier or later where it
comes close to that edge.

* CORE_RESET reads 1 from the read that follows C(n+2) by that rule, and 0 from the read that
  follows R2.
* The sticky error bits read 0 from the read that follows C(n+3). A bit that the core sets at
  C(n+2) or shortly before raises IRQ_STATUS.ERROR only if a ``fabric_clk`` edge samples it set
  before the reset clears it at C(n+3).
* A dropped command sets CMD_DROPPED at R4, two ``core_clk`` cycles after R2, so the first read of
  CORE_RESET as 0 may still return CMD_DROPPED as 0; the next read returns it as 1. CMD_PENDING
  falls only after the acknowledge of R4 has crossed to the fabric and back, so a read that returns
  CMD_PENDING and CORE_RESET both as 0 returns the final CMD_DROPPED. The exception is an acted
  command whose request is dropped as well (section 12.1.1): its request falls at F1 + 8 ns, and
  CMD_PENDING may read 0 for a few reads before the acknowledge of R4 raises it again. Software
  that needs the final bits at the first such read holds the pin low for 12 cycles or more.
* A COMMAND write accepted after CORE_RESET reads 0 is a new command: the sequencer runs by then and
  acts on it as on any other.

12.2 Fabric reset alone
~~~~~~~~~~~~~~~~~~~~~~~

``ahb_hresetn`` must be low at one or more rising edges of ``fabric_clk``, called reset edges
below; X is the first of them and Y the last. At a reset edge the register block takes no transfer,
and it drives ``ahb_hreadyout`` high, ``ahb_hresp`` OKAY and ``irq`` low. LENGTH returns to 8,192,
IRQ_ENABLE and IRQ_STATUS to 0, and the request of the crossing to 0. A LENGTH or COMMAND write
whose wait state ends at a reset edge is dropped: LENGTH keeps its reset value, and no request
reaches the core. All of this is in the ``fabric_clk`` domain, and holds at every phase of
``core_clk``.

The core runs on. A running phase continues with its latched N, and decoder and detector traffic is
not affected. A command whose wait state ended at an edge W before X (section 12.1.1 names the
edges) has held its request for at least one ``fabric_clk`` cycle, more than four ``core_clk``
cycles, so the sequencer acts on it at C4, before X, with the N that LENGTH held at its write.

After the reset the crossing's request is 0, and CMD_PENDING reads the synchronized acknowledge
alone, by the rule of section 12.1.2: a read whose address phase ends at T returns the acknowledge
as it stood just before T - 8 ns. The acknowledge rises at C4, which lies between W and W + 4 ns,
and falls at the third ``core_clk`` edge after the request falls, which is at X or at W + 12 ns,
whichever comes first. The three reads whose address phases end at Y + 4 ns, Y + 8 ns and Y + 12 ns
therefore return the acknowledge as it stood just before Y - 4 ns, Y and Y + 4 ns. For a reset of
one edge (Y = X) this gives the following in simulation; a longer reset follows from the same rule.

==========  ==================================================================================
X           CMD_PENDING in the reads at Y + 4 ns, Y + 8 ns and Y + 12 ns, with Y = X
==========  ==================================================================================
W           0, 0, 0: the write was dropped and no request rose
W + 4 ns    0, 1, 0. A COMMAND write in the first transfer after the reset is accepted, and the
            core takes it as a new command, since its acknowledge of the old one falls before
            the new request rises
W + 8 ns    1, 1, 0
W + 12 ns   1, 1, 0, as with no reset
W + 16 ns   1, 0, 0, as with no reset
W + 20 ns   0, 0, 0: the handshake ended before the reset
or later
==========  ==================================================================================

In hardware each of these may move by one read, where the acknowledge moves close to a
``fabric_clk`` edge. The sticky error bits are not cleared, and STATUS reads the core's bits by the
rule of section 12.1.2, as before the reset. The history of the error bits returns to ones at a
reset edge, and the change of a toggle is not taken at the first edge after it (Y + 4 ns), so
IRQ_STATUS.ERROR is set only by a setting of a sticky bit that the core makes after the status that
the first transfer after the reset (address phase ending at Y + 4 ns) reads. A bit that this
transfer already reads as 1 raises none, even if the core set it shortly before the reset, unless
CLEAR_ERRORS later clears it and an error sets it again.

The transfer whose address phase is at the first rising edge with ``ahb_hresetn`` high is served. A
LENGTH write there, read back, returns the written value.

12.3 Both resets
~~~~~~~~~~~~~~~~

Each domain does what its own section gives. The crossing's request is 0 from X on, so a command
written before the resets is acted on only by the rule of section 12.1.1 (n of 2 or more in
simulation), and one that the sequencer did not take is lost, not dropped, when X comes before R2:
the request is then low when the sequencer runs again, and CMD_DROPPED stays clear. When X comes
at or after R2, the core has left reset first and section 12.1.1 applies as if the fabric reset came
later. In hardware either may occur when X is within one ``core_clk`` edge of R2. IRQ_STATUS.DONE
is set for an acted command only if the fabric is out of reset at two successive ``fabric_clk``
edges, the first reading the phase bits as running and the second as ended.

After both resets are released, the registers hold their reset values, the phase is IDLE, and
STATUS reads 0 once CORE_RESET has cleared by the rule of section 12.1.2, with CMD_PENDING and
CMD_DROPPED 0 when X came before R2. The SRAM contents are undefined until the first CLEAR and
detector pass.

-----------
13 One lane
-----------

With ``LANES`` = 1 each slice has one merge lane, which serves both memory groups of the slice, and
the crossbar has four lanes, selected by ``a[1:0]``. CONFIG reads 0x0020_0041. Reads and writebacks
throttle to four a cycle each, because a read merges D and E in the lane that holds them. The rules
of section 9.2 apply with the lane given by ``a[1:0]``, and the E bank is still given by ``a[3:0]``.
Ports p and p + 4 share a lane under the sequential schedule, so a batch of eight takes two cycles,
and the 3,072-cycle sweeps hold only at two lanes. Latency, ordering and all other behaviour are
unchanged.
