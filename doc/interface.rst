.. ======================================================================
.. interface.rst
.. OPU ports, registers and outcomes
.. ======================================================================

=============
OPU Interface
=============

1. Top ports
============

``opu_top`` has the ports below. Every input is driven by a BUFx4 of the
neighbouring block and every output carries 5 fF. Budgets are in mode func and
count from the mean clock arrival at the registers.

1.1 Issue
---------

The issue port takes one operation a cycle from the core. The budgets are
440 ps for the inputs and 500 ps for ``op_ready``.

=================  ===  =====  =================================================
Port               Dir  Width  Meaning
=================  ===  =====  =================================================
``op_valid``       in   1      an operation is presented
``op_ready``       out  1      the unit takes it in this cycle (registered)
``op_a``           in   128    A elements, element i in bits 8i+7:8i (E4M3)
``op_b``           in   128    B elements, element j in bits 8j+7:8j (E4M3)
``op_acc``         in   3      accumulator tile, read on an interval's first op
``op_scale``       in   256    scales, read on an interval's first operation
=================  ===  =====  =================================================

Element i of A goes to tile i (row i) and element j of B to column j of every
tile. ``op_scale[8i+7:8i]`` is the row scale SA[i] and
``op_scale[128+8j+7:128+8j]`` the column scale SB[j], both E8M0.
``op_valid`` may fall, and the operation may change, in any cycle before the
operation is accepted.

1.2 Read-out
------------

The read-out port serves the core's load-store path. Its inputs and outputs
have budgets of 560 ps.

=================  ===  =====  =================================================
Port               Dir  Width  Meaning
=================  ===  =====  =================================================
``rd_req_valid``   in   1      a row request is presented
``rd_req_ready``   out  1      the request is taken in this cycle (registered)
``rd_req_tile``    in   3      accumulator tile
``rd_req_row``     in   4      row
``rd_req_zero``    in   1      write +0 into the row after reading it
``rd_valid``       out  1      a beat is presented
``rd_ready``       in   1      the core takes the beat in this cycle
``rd_data``        out  128    beat g: columns 4g to 4g+3, column 4g+k in
                                bits 32k+31:32k (FP32)
``rd_last``        out  1      the beat is the fourth of its row
=================  ===  =====  =================================================

``rd_data`` and ``rd_last`` carry no meaning while ``rd_valid`` is low.
``rd_req_valid`` may fall, and the request may change, in any cycle before the
request is taken.

1.3 APB
-------

The APB slave follows the AMBA APB protocol with wait states and error
responses. Its inputs and outputs have budgets of 1.6 ns against ``apb_clk``.

=================  ===  =====  =================================================
Port               Dir  Width  Meaning
=================  ===  =====  =================================================
``apb_psel``       in   1      slave select
``apb_penable``    in   1      access phase
``apb_pwrite``     in   1      write
``apb_paddr``      in   12     byte address; bits 1:0 are ignored
``apb_pwdata``     in   32     write data
``apb_prdata``     out  32     read data, valid with ``apb_pready``
``apb_pready``     out  1      the access ends in this cycle (registered)
``apb_pslverr``    out  1      the access failed, valid with ``apb_pready``
=================  ===  =====  =================================================

1.4 Clocks, resets and test
---------------------------

The clock, reset and test ports are given below.

=================  ===  =====  =================================================
Port               Dir  Width  Meaning
=================  ===  =====  =================================================
``clk``            in   1      core clock, 1.111 ns
``rst_n``          in   1      core reset, active low
``apb_clk``        in   1      APB clock, 4.0 ns, asynchronous to ``clk``
``apb_rst_n``      in   1      APB reset, active low
``scan_en``        in   1      scan shift enable, 0 in functional use
``test_mode``      in   1      test mode, 0 in functional use
``scan_in``        in   17     scan chain inputs (16 ``clk``, 1 ``apb_clk``)
``scan_out``       out  17     scan chain outputs, the last flip-flop of each chain
=================  ===  =====  =================================================

The two clocks may run in any phase. The crossings keep the function at any
periods at which the design meets timing, provided that the ``apb_clk`` period
is at least the ``clk`` period, because the core domain must see an APB reset
before the request toggles that the reset changes (specification section 6.3).
Bounds counted in cycles, the minimum reset lengths among them, apply at the
periods above, at which the bench runs.

2. Tile ports
=============

``opu_tile`` is driven only by ``opu_top``. Its ports are given below for
integration. Every input comes from a register of the top or of the
neighbouring tile.

=================  ===  =====  =================================================
Port               Dir  Width  Meaning
=================  ===  =====  =================================================
``clk``            in   1      core clock
``rst_n``          in   1      synchronous reset, active low, from a top register
``issue_en``       in   1      load the issue register in this cycle
``issue_a``        in   8      this row's A element
``issue_b``        in   128    the B vector
``issue_first``    in   1      the operation starts an interval
``issue_last``     in   1      the operation ends an interval
``drain_sel``      in   1      load this tile's drain group into the chain
``drain_group``    in   2      column group to load
``chain_in``       in   148    drain chain from the upstream tile
``chain_out``      out  148    drain chain to the downstream tile (registered)
``scan_en``        in   1      scan shift enable
``test_mode``      in   1      test mode
``scan_in``        in   4      scan chain inputs
``scan_out``       out  4      scan chain outputs
=================  ===  =====  =================================================

A chain word holds, for columns 4g+k with k = 0 to 3, the 36-bit sum in bits
36k+35:36k and the NaN flag in bit 144+k. When ``drain_sel`` is low the chain
stage passes ``chain_in`` on.

3. Registers
============

The APB registers are given below. Offsets are byte addresses in
``apb_paddr``. A register not listed, or a write to a read-only register,
completes at once with ``apb_pslverr`` and read data 0.

======  ===========  ====  ========  ==========================================
Offset  Name         Type  Reset     Fields
======  ===========  ====  ========  ==========================================
0x000   LENGTH       RW    0x80      [7:0] interval length, 1 to 128
0x004   MODE         RW    0x0       [0] OVERWRITE (1: the promotion replaces
                                     the stored value), other bits read 0
0x010   ISSUED       RO    0         accepted operations
0x014   HOLDS        RO    0         cycles with ``op_valid`` high and
                                     ``op_ready`` low
0x018   PROMOTIONS   RO    0         accepted interval ends
0x01C   READS        RO    0         accepted read-out requests
0x020   OVERFLOWS    RO    0         write-backs that overflowed to infinity
======  ===========  ====  ========  ==========================================

OVERFLOWS is added by ECO 1 (release 1.4) and counts by the rule of the
specification (section 2.5). Release 1.3 answers 0x020 as an unlisted offset.
In both releases 0x024 to 0xFFC are unlisted.

The access times are given below as wait cycles of the access phase
(``apb_pready`` low with ``apb_penable`` high), at the rated clocks. The first
access after an APB reset is one whose setup phase falls in the first
``apb_clk`` cycle after ``apb_rst_n`` rises, while the internal reset and the
senders' reset stage release.

.. list-table::
   :header-rows: 1
   :widths: 44 10 46

   * - Access
     - Waits
     - Longest
   * - read of LENGTH or MODE
     - 0
     - 1 as the first access after an APB reset
   * - write to LENGTH whose 32-bit value is 0 or more than 128, with
       ``apb_pslverr``
     - 0
     - 1 as the first access after an APB reset
   * - unlisted offset, write to a counter, with ``apb_pslverr``
     - 0
     - 1 as the first access after an APB reset
   * - valid write of LENGTH or MODE
     - 3
     - 6 while a resent configuration is in flight, 5 as the first access
       after an APB reset
   * - read of a counter
     - 3
     - 5 as the first access after an APB reset, 4 when its setup phase
       falls in the next cycle

A valid write completes once the core domain has stored it, and a counter read
once the value is back.

The five counters, OVERFLOWS among them, are 32 bits wide, wrap, and are
cleared by the core reset. They read as 0 in the APB reset's default state only
because the core reset clears them, since the APB reset does not.

4. Outcomes where requests meet
===============================

4.1 Read-out against promotions into the same tile
--------------------------------------------------

Every outcome equals one serial order, the order of acceptance. A read-out
request accepted in cycle m is ordered after each interval end accepted in
cycles up to m+1 and before each one accepted from cycle m+2 on. The table
below gives the outcome for tile t.

==============================================  ===============================
Case                                            Outcome
==============================================  ===============================
promotion into t ended at or before cycle m+1   included in the returned row;
                                                zeroed with it if requested
interval end into t presented from m+2 on       held (``op_ready`` low) until
                                                the row operation has finished
                                                its store window, then added
                                                into the row as left by it
interval of length 1 from m+2 on, any tile      held likewise, because its tile
                                                is not known in time
promotion into another tile                     independent, never held
``rd_ready`` low for any time                   the store window is not
                                                stretched; only the beats wait
two requests                                    served one at a time in the
                                                order of acceptance
==============================================  ===============================

4.2 APB writes against intervals in flight
------------------------------------------

A valid write of LENGTH or MODE is stored in the core's pending configuration
and completes. The open interval keeps the length and mode with which it
started, and the next interval whose first operation is accepted takes the
pending values. Of several writes before that first operation, the last one
counts. ``op_ready`` is low for one cycle after each write reaches the core
domain, which may lower the issue rate by one cycle per write.

4.3 Status reads
----------------

A counter read returns the counter's value in the cycle in which the request
reaches the core domain. Events in the same cycle may or may not be counted.
A read completes with ``apb_pslverr`` if the core domain was in reset when the
request arrived.

That cycle is not seen at the ports, so a read is correct when its value lies
in a window between two counts: that of every event surely counted when the
read was requested, and that of every event that may have been counted by the
time it completes. The window matters most for OVERFLOWS, which the four lanes can
raise by up to four in one cycle. A write-back in cycle w is counted in
OVERFLOWS from cycle w+1, and the write-backs of an interval whose last
operation was accepted in cycle n fall in cycles n+19 to n+82 (the store writes
of specification section 4.2).

4.4 Ports during and after a reset
----------------------------------

No port accepts a transfer while the logic behind it is in reset. The table
below gives every port's state.

===================  ============================  ==============================
Port                 During the reset              First cycles after it ends
===================  ============================  ==============================
``op_ready``         low (``rst_n``)               low until the tiles' reset
                                                   stages release and the
                                                   configuration is loaded
``rd_req_ready``     low (``rst_n``)               high at most 4 cycles after
                                                   ``rst_n`` rises
``rd_valid``         low (``rst_n``)               low until a request is served
``apb_pready``       low (``apb_rst_n``)           an access started in the
                                                   first cycle after the reset
                                                   is served within the access
                                                   times of section 3
``apb_pslverr``      low (``apb_rst_n``)           as for any access
``apb_prdata``       0 (``apb_rst_n``)             as for any access
``scan_out``         not defined                   the last flip-flop of each
                                                   chain, so not defined in
                                                   functional use
===================  ============================  ==============================

An operation, request or beat that was accepted before a reset took effect is
discarded with the logic behind it. A configuration write that reaches the
core domain while it is in reset completes with ``apb_pslverr`` and leaves the
register unchanged. One stored before the core reset completes normally, and
the configuration sent after the reset carries it. A counter read that reaches
the core domain while it is in reset completes with ``apb_pslverr``. An APB
reset in the middle of an access ends it without a response. A value that had
already been sent may still reach the core, but the configuration sent after
the APB reset replaces it.
