.. ======================================================================
.. project_checks_selftest.rst
.. Project checks run on bad inputs
.. ======================================================================

=========================================
Project checks on bad inputs
=========================================

1. Purpose
==========

Each check that the project writes was run once on an input that it must
reject, through ``make check-selftest`` and ``make check-sim-selftest``. The
bad inputs are made afresh under ``build/checks/selftest`` and
``build/simchecks/selftest`` from the placed top and the routed tile that
stood when they were run, before run r08.

2. Results
==========

Every check failed on its bad input, as the table below shows with a line of
each log.

======================  ===========================  ====================================
Check                   Bad input                    Failing line
======================  ===========================  ====================================
physical targets        SLVT limit of 5%             ``tile SLVT share 16.7% of 19915
                                                     <= 5.0% FAIL``
flat timing             SPEF files missing           ``not found:
                                                     .../opu_top_slow.spef``
top IR                  one bump far from the grid   ``VDD 4860.00 693.73% 2.00% FAIL``
bump feed points        no M9 strap under any bump   ``FAIL VDD has no feed point on M9``
scan shift              chain 1 cut after 300 flops  ``ERROR chain 1 is cut after
                                                     ...accumulator[16]$_DFF_P_``
scan shift              scan inputs of two flops     ``ERROR chain 0 ends on
                        in chains 0 and 2 exchanged  scan_out[2]``
four-state reset        core reset released before   ``0.556 ns: ERROR op_ready is x``
                        the first clock edge
======================  ===========================  ====================================

The shift of the exchanged chains was held to the chain table of the good
netlist, because a trace of the bad netlist alone describes its own chains.

3. Parasitics guard of the flat timing check
=============================================

The flat timing check fails on any driver that drives a load without
parasitics, or with parasitics on only part of its net, and on any warning
from its readers. It was run once by hand at SS on the routed top of run
r10, with the top's SPEF and a copy of the tile's from which the last 10
nets had been removed, and once with a copy in which one ``*D_NET`` keyword
was misspelled. The first run failed with ``drivers without parasitics 160,
0 in part = 0 FAIL``, the 10 drivers in each of the 16 tiles, and the second
with ``Error: 1670 ... line 1119114, syntax error``. Neither case is in
``make check-selftest``, which runs on placed databases that have no SPEF.
The record of run r11 (Flat timing of the r10 top, section 4) gives the
commands.
