Registered handshakes between the cache and the write path
==========================================================

Runs 6 to 8 place the RTL of c16a28b and its two earlier passes in the ``rtl``
variant, with the flow of 9bddcd1. Timing is read at SS on each
``3_place.odb`` with placement parasitics and ``constraints/func.sdc``, one
path per endpoint.

Run 5 failed at the slice FIFO's read pointer. Its read mux fed ``sw_valid``,
``sw_line`` and ``sw_data``, and the cache turned them into line-state,
victim, LRU and macro enables in the same cycle (-579 ps on the rebuilt
database). The second family ran from ``rd1_tag`` to the check macros'
``wd_in`` (-496 ps).

The slice writes now leave the write path from an output stage and are applied
in the cache from flags worked out the cycle before. The pin answer, the
residency grant and the requests are registered, the lookup and fill beats
take one more stage inside the cache, and the top registers the WR_DATA
handover. The hit latency stays 11 cycles.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
     - Worst path
   * - 5 rebuilt
     - -579
     - -1,087
     - 4,569
     - ``u_slices.read_pointer`` to ``u_cache.merge_data``
   * - 6
     - -318
     - -135
     - 1,202
     - ``row_busy`` to write-path ``idle`` to the slice flags
   * - 7
     - -195
     - -23
     - 507
     - ``fe_wr_addr`` to ``host_ready``
   * - 8
     - -220
     - -9.4
     - 240
     - ``fe_wr_addr`` to ``host_ready``

The worst paths of run 8 start at ports: ``fe_wr_addr`` to ``host_ready``
(-220 ps), ``w2_region`` (-165), ``w2_hit`` (-159) and ``w2_entry`` (-121).
About 290 ps go into fanning each address bit out to the 16 entry compares,
which the registered ``fe_wr_ready`` rule puts in the cycle of the pin.
Another capture stage would cut them, with ``fe_wr_ready`` falling two cycles
after a write that may wait, which changes the interface. That change was not
made. Inside, ``slot_line`` to ``pin_set`` (-89 ps), ``entry_live`` to
``entry_row`` (-84) and ``pull1_tag`` to ``pull_mask`` (-55) remain.

On the bench the changes cost throughput and the partial-write rate, because
entries live about six cycles longer:

.. list-table::
   :header-rows: 1

   * - Figure
     - 6e98599
     - c16a28b
   * - Read latency (cycles)
     - 11
     - 11
   * - Throughput (GB/s)
     - 28.82
     - 28.75
   * - Partial write interval (cycles)
     - 9.14
     - 10.34
   * - Partial write interval with slice misses (cycles)
     - 13.64
     - 16.36

The throughput of 28.75 GB/s is under the specification's 28.8 and inside the
spread seen over seeds before (28.75 to 28.87). The ``goals`` check that holds
it was not run. The placement target of -55 ps is missed by 165 ps.
Runs 6 and 7 were made from the working tree. A clean checkout of d0cd1e9
rebuilt run 8 through ``.ci/run`` in 35 minutes with the same figures:

.. code-block:: text

   detailedplace__timing__setup__ws  -219.789   setup tns -9396.31   hold ws -11.52

Second round
------------

Run 12 places the RTL of 16115f1 with the synthesis of 9bddcd1, in the
``rtl2`` variant. The write path now takes only compares from the west pins
and decodes ``fe_wr_ready`` in the next cycle from their registers, with the
same port cycles. A free entry's fields load every cycle and only its live
flag waits for the allocation. The cache registers its residency requests and
decodes the lookup's macro quarter a cycle early, ``rst`` alone gates
``fe_wr_ready`` at the pin, and an entry's full count is kept as a flag. Run 13
is the same RTL rebuilt by ``.ci/run`` from a clean checkout of 7650092, with
one flop per RTL register and ``scan_en`` free in the flow.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
     - Worst path
   * - 12
     - -129
     - -7.4
     - 141
     - ``w2_same`` to the store's byte enables
   * - 13
     - -129
     - -4.9
     - 108
     - ``w2_same`` to the store's byte enables

In run 13, 77 of the 108 failing endpoints are the store macros' ``wmask_in``
pins, driven from ``w2_same`` over a long wire to the south-west corner. The
rest start at ``fe_wr_addr`` into ``w2_waits`` and ``w2_match`` (13 and 6
endpoints) and at ``u_cache.slot_line`` (5). The -55 ps target is still
missed by 74 ps.

The same changes brought the workload to 28.80 GB/s, partial writes to one
every 9.84 cycles (16.07 with slice misses) and random writes to one every
4.38 cycles, with the hit latency at 11 cycles.

Third round
-----------

Runs 16 to 20 place the RTL of the third round (ab1a21f to eb21088, the
synthesis and flow of main) in the ``rtl3`` variant. Every write now reaches
the store macros through a register placed beside them, and the pending-address
compares are registered in two halves. The cache and the write path take their
reset from registers of their own, so ``rst`` no longer fans out to 964 loads
in front of ``fe_wr_ready``. ``fe_wr_ready`` is built from copies of the ready
registers, and the WR_DATA request is gated by registers only, so it can leave
one cycle later than before. The old-data merge decision is taken a cycle
early from registered state. No port cycle of the interface changed, and the
hit latency stays 11 cycles.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
     - Worst path
   * - 16
     - ab1a21f
     - -196
     - -1.3
     - 27
     - ``rst`` to ``fe_wr_ready``
   * - 17
     - 6799b6e
     - -328
     - -20.8
     - 255
     - two-place slice stage to the tag address and ``pin_set``
   * - 18
     - bb55073
     - -76
     - -3.8
     - 123
     - ``fetch_entry`` to the tag macro's ``addr_in``
   * - 19
     - 39de1b7
     - -109
     - -2.9
     - 129
     - ``merge_quarter`` to ``sw_line``
   * - 20
     - eb21088
     - -76
     - -2.1
     - 102
     - ``sw_line`` to ``u_cache.x_merge_match``

The two-place slice stage of run 17 put a select in front of the cache's tag
address and was taken out again. In run 20 the store's byte enables are gone
from the list. The worst paths are now these:

.. code-block:: text

   -75.9  sw_line[0]                 -> u_cache.x_merge_match
   -66.7  sw_line[0]                 -> u_cache.x_holds_victim
   -52.9  fe_wr_addr[3]              -> u_write_path.match_low_copy[2]
   -52.5  sw_busy                    -> sw_line[7]
   -50.3  u_cache.merge_quarter[0]   -> u_cache.x_victim_tag[5]

Placement runs no timing repair, and these paths still carry the gates as
synthesis sized them. On the worst one an AND3x1 drives eight loads with
218 ps of slew, and the address compares of ``fe_wr_addr`` run through four
BUFx2 and an OR5x1 that drives both copies (123 ps). The same repair that
follows the tree took run 14 (the RTL of 7650092) from -119 to +0.8 ps.

``sw_ready`` is still decoded from the cache's fast-path logic in the cycle
in which the write path loads its slice register, and its start point moves
from run to run (``fb2_valid``, ``walk_count``, ``merge_quarter``,
``sw_busy``). A two-entry slice stage inside the cache, so that ``sw_ready``
comes from a register, was not tried. The register copies of the address
compares doubled the load on ``fe_wr_addr``, which now misses by 53 ps.
The -55 ps target is missed by 21 ps.

The bench passes on eb21088 with the workload at 28.85 GB/s, partial writes
at one every 10.11 cycles (15.65 with slice misses) and random writes at one
every 4.39 cycles. Synthesis gives 95,213 cells, and the 54% outline grows to
278.64 x 185.76 um. The early sign-off run and the floorplan check pass on
run 20's database. The early merge decision matched the old expression in
every bench run, but the bench saw only two such hits, and a formal check of
the two expressions did not finish, so the change rests on the bench.
