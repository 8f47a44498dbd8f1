Fellfield-ECC design review
===========================

The plan was reviewed against the requirements before design work. Each
finding below comes with a concrete failing case, and the plan was corrected
for each. Runs are named
by their plusargs in the testbench.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 16 26 8 28 18

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Writes oversubscribe the single-port tag macro
     - Eight full writes to one line need a lookup and a tag write each, 16
       accesses in 8 cycles, so writes ran at half the required rate.
     - High
     - Valid and dirty updates collect in a line-state buffer and reach the
       tag macro once per line. The tag macro does at most one access per DFI
       beat, a one-row merge buffer writes both slices of a check row
       together, and the rate of writes that miss on clean victims is stated
       in the design plan under Macro access budget.
     - ``test=workload``, full-write stream at one codeword per cycle, and
       ``test=write``, random full writes that print their rate
   * - 2
     - Fills get no macro cycles under read traffic
     - A read stream at one beat per cycle uses all slots for lookups, so a
       fill never installed its line and the retried read started another
       fill, without end. A fill into a partly valid line also needed a row
       read that had no cycle.
     - Medium
     - A FILL beat does no lookup and writes its tag row and two quarter rows
       in its slot. Rows with valid slices and the victim's rows are read
       ahead on check macros that the lookup leaves idle. One fill per line.
     - ``test=cache``, read-only stream with misses on dirty victims, all
       reads complete
   * - 3
     - RETRY can livelock
     - Five masters read five lines of one set, and each fill is evicted by
       the next before its retried read returns. Two lines held by partial
       writes leave no victim for a third.
     - High
     - A filled line is reserved until the read that missed has looked it up,
       or for 513 to 768 cycles. A fill with no victim waits, and new entries
       on its set wait behind it.
     - ``test=cache``, five lines in one set and two held lines with a third,
       and the progress property of the protocol models
   * - 4
     - 32 entries do not cover an entry's life
     - Allocation (3), the round trip (120) and the decoder to the merge (11)
       make 134 cycles, so one partial write every 4 cycles needs 34
       entries. A slice miss before RD_OLD doubled the life to about 260.
     - High
     - The front end returns the engine's reads in request order, so RD_FILL
       and RD_OLD go out together. The design plan derives the life and
       states the derived and measured rates at the chosen size under
       Pending entries. The entry was to be freed at the merge, but as built
       it is held until its WR_DATA is taken (P3), and ``PENDING_ENTRIES``
       is 16 after trial synthesis, so the rate of the requirement is not
       met.
     - ``test=workload``, partial writes offered back to back against a
       120-cycle round trip, with and without slice misses, printing the
       sustained interval
   * - 5
     - A write merged after the old data corrupts the codeword
     - A newer write merged after the old-data merge changed the data but
       not the check slice already computed, so DRAM held a codeword with one
       symbol error and the next read corrected the write away.
     - High
     - The entry closes at the merge. A later write waits until the closed
       entry's WR_DATA has been taken and then takes a new entry.
     - ``test=hazard``, a second write in each cycle from one before the
       merge to one after the write-out
   * - 6
     - The floorplan breaks its spacing rule
     - A rule of 60 um of rows beside each macro needed a south band 279 um
       wide in an outline 240 um wide.
     - Medium
     - The rule is replaced by the ASAP7 tap distance of 30 um, with strips
       under 14 um blocked. The south band is one run of macros from the west
       edge, and the encoder and write-out move to the north-east.
     - ``signoff run --early`` (taps) and the floorplan check in CI
   * - 7
     - A ck_mc reset loses dirty check slices
     - A reset in mid-traffic dropped dirty slices and queued writes. A later
       fill brought back the old slice, and a one-byte write was corrected
       back to the old data.
     - High
     - A FLUSH drains the engine and writes back dirty lines before a planned
       reset. After a reset without it the region is undefined until
       rewritten with full writes, as the interface specification states.
     - ``test=reset_mc``, FLUSH, reset, then a read-back of all written
       codewords
   * - 8
     - Ports without ready take transfers during reset
     - Read beats, descriptors and pulls were taken during the reset and the
       tag walk, and a pull for a freed row wrote unrelated data to DRAM.
     - High
     - Beats and descriptors are ignored until the walk ends, and a pull then
       writes no byte. The front end and the PHY shim's data path are reset
       with ``rst_mc_n``.
     - ``test=reset_mc`` and ``test=reset_random``, beats and pulls during
       the reset and the walk, and an access in the first cycle after it
   * - 9
     - A partial write hides an UNCORRECTABLE codeword
     - A partial write onto an UNCORRECTABLE codeword re-encoded the bad
       data, so later reads returned it as CLEAN.
     - High
     - The write is dropped, the DRAM codeword is left as it was, and a
       WRITE_DROPPED report is made.
     - ``test=hazard``, partial write onto a three-error codeword, the next
       read still UNCORRECTABLE and the report seen
   * - 10
     - A region change relabels cached lines
     - Tags are relative to the region base, so a change of the region or
       the check base relabelled all cached lines and fills in flight.
       Reads decoded against another codeword's checks and evictions
       overwrote good check lines.
     - High
     - A region or base change is a barrier that drains, writes back and
       invalidates before the value applies, with no region reads in flight
       across it. A marked-die change needs no barrier.
     - ``test=config``, region change with dirty lines, fills and partial
       writes in flight
   * - 11
     - The cell ceiling is misread
     - The ceiling was taken as 1.5 times a plan of 50,000 cells.
     - None
     - Not a fault. The limit on the planned size is 100,000 cells, twice the
       estimate, and the synthesized netlist may hold 1.5 times that. The
       wording of the plan was made plain.
     - None
   * - 12
     - A two-phase handshake does not survive a reset of one side
     - With toggle signalling, a reset of one side alone left the two sides
       disagreeing about the phase, so a report was lost or sent twice.
     - Medium
     - The handshake is four-phase, with the report held on the ck_mc side.
     - ``test=reset_report`` and ``test=reset_mc``, each reset alone in each
       cycle of a report's transfer

Second review
-------------

A second review of the corrected plan found six further cases. The status
column gives each case as the design now stands.

.. list-table::
   :header-rows: 1
   :widths: 4 14 24 7 21 14 16

   * - Case
     - Finding
     - Failing case
     - Severity
     - Fix
     - Status
     - Covered by
   * - 1
     - The front end cannot tell when a write has ended
     - Merged writes leave in one WR_DATA, so a front end that waits for one
       WR_DATA per write either holds its reads of the codeword for ever or
       reads it too early.
     - High
     - ``fe_mrq_count`` gives the number of host writes that each WR_DATA
       ends, also for a dropped entry.
     - Fixed. The port is built and adds 8 west pins.
     - ``test=hazard`` and ``test=workload``, whose front end tracks rule 1
       by the counts
   * - 2
     - A fill overwrites newer slices
     - A full write makes a slice valid while the line's fill is in flight,
       and the fill installs the older slice from DRAM over it, so the next
       read decodes new data against an old slice.
     - High
     - A fill installs only the slices that are not valid in the line.
     - Fixed, also for a slice write in the cycle of the install (P5).
     - ``test=cache``, full writes into a line in each cycle from 6 before
       to 3 after its FILL beat
   * - 3
     - A write after the merge overtakes the closed entry
     - A write taken after the merge is encoded or opens a new entry at once,
       while the closed entry still waits for its read-back and encoding, so
       the newer WR_DATA or slice can reach DRAM or the cache first.
     - High
     - A write to a codeword with a closed entry waits until that entry's
       WR_DATA has been taken.
     - Fixed. Every write now holds an entry until its WR_DATA is taken.
     - ``test=hazard``, closed entry holding later writes
   * - 4
     - A write during an in-flight host read is invisible to the engine
     - The write enters and ends, with its slice in the cache, before the
       read's beat arrives. The old data is then decoded against the new slice
       and is flagged or wrongly corrected, and nothing remains inside the
       engine to detect.
     - High
     - Front-end rule 5 forbids a write to a codeword while a host read of it
       is in flight.
     - Fixed by the front-end rule. The engine reports a breach only while
       the write is still inside it.
     - ``test=hazard``, writes issued 1 to 6 cycles after a read's beat
   * - 5
     - The old-data merge can find no row
     - With the store split into entry rows and write-out rows, a merge, which
       cannot wait, needs a free write-out row in its cycle, and with all
       write-out rows awaiting their pull there is none.
     - High
     - All 64 rows form one pool. The merge writes into the entry's own row,
       which becomes its write-out row.
     - Fixed
     - ``test=write``, pulls held back until the pool is full while partial
       writes are in flight
   * - 6
     - A full write is dropped with its entry
     - A full write merged into a partial entry whose old codeword is
       UNCORRECTABLE was dropped with it, although it needs none of the old
       data and would repair the codeword.
     - Medium
     - When the entry's mask is full, the old data and status are ignored.
     - Fixed
     - ``test=hazard``, full write into a partial entry over an
       uncorrectable codeword

Findings of the project's own work
----------------------------------

These were found while the interface specification was written from the
corrected plan, by the protocol models of the write path and the check-line
cache, and while the RTL was written and run on the testbench.

.. list-table::
   :header-rows: 1
   :widths: 4 16 28 8 26 18

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A report is lost after a ck_mc reset
     - ck_mc is reset while the ck_safe side offers a report. After the walk
       ck_mc raises the request for a new report, the old one is then
       acknowledged, and the ck_safe side answers the new request with that
       acknowledge, so the new report is dropped unseen.
     - High
     - The ck_safe side notes that the request fell while it offered a report
       and returns no acknowledge for it. The ck_mc copy of a report in
       transfer is not cleared by the reset.
     - ``test=reset_report``, a reset in each cycle of a report's transfer
       with a new report after the walk
   * - P2
     - ``fe_wr_ready`` cannot depend on the offered write
     - The west budgets of 500 ps in and 500 ps out leave 78 ps of a 1,111 ps
       cycle for a path from ``fe_wr_addr`` to ``fe_wr_ready``, so a wait that
       depends on the address cannot be decided before the write is taken.
     - Medium
     - ``fe_wr_ready`` is decoded from registers only. A write that has to
       wait is taken and held, with ready low behind it.
     - Timing sign-off of the west ports, and ``test=hazard``
   * - P3
     - An RD_OLD overtakes a queued WR_DATA
     - A full write to a codeword leaves no entry and queues its WR_DATA. A
       partial write to the same codeword then opens an entry whose RD_OLD,
       coming from another queue, leaves first. The old data read from DRAM
       predates the full write and is decoded against the new slice, so the
       merged codeword is wrong or the write is dropped. The protocol model of
       the messages found this.
     - High
     - Every write, full or partial, holds a pending entry until its WR_DATA
       is taken, and a later write to the same codeword waits for that. The
       RD_OLD of the later write therefore follows the earlier WR_DATA.
     - ``test=hazard``, full and then partial writes to one codeword in
       consecutive cycles, and ``test=model`` with the model case
       ``tests/cases/model_full_then_partial.txt``
   * - P4
     - In-order residency requests deadlock against pinned lines
     - The oldest entry waiting for residency needs a fill and finds no
       victim, because a newer entry, queued behind it, already holds the
       line that would be the victim. Five entries reach this, two on lines A
       and B of one set, then one on line C, then a second codeword of A and
       of B. The protocol model of the messages found this.
     - High
     - An entry holds its line only from its residency until its WR_DATA is
       taken. An entry still waiting for residency holds nothing.
     - ``test=model``, the five-entry sequence of the model case
       ``tests/cases/model_pin_before_residency.txt``
   * - P5
     - A fill beat and a slice write meet on one slice
     - A full write's slice is written in the cycle in which a FILL beat
       installs the line. The fill, judged by the valid bits at the start of
       its cycle, installs the old slice over the new one, and the codeword
       is wrong after the write has ended. The cycle-by-cycle protocol model
       found this.
     - High
     - The slice write wins. The cache applies the fill and the slice write
       in different cycles, so a slice written first is kept and one written
       later replaces the filled value.
     - ``test=cache``, full writes in each cycle from 6 before to 3 after a
       FILL beat, as in the model case
       ``tests/cases/model_fill_meets_slice_write.txt``
   * - P6
     - A slice write that waits for a victim can wait for ever
     - The slice writes of closed entries and full writes leave in order. A
       slice write whose line is absent, on a set whose two ways are held by
       entries whose own slice writes queue behind it, finds no victim, and
       neither side moves again.
     - High
     - A slice write whose line is absent and whose set has no victim is
       written around the cache as a WR_CHECK of that slice alone, so a
       slice write never waits on held lines.
     - ``test=cache``, random traffic with evictions, which is not shown to
       reach the case. No directed sequence covers it yet.
   * - P7
     - An RD_OLD splits the two RD_FILL of a fill
     - An RD_OLD was granted on fe_mrq between the two RD_FILL requests of a
       fill, so the front end could not return the FILL beats in consecutive
       cycles and in request order. The testbench found this.
     - Medium
     - The request arbiter grants nothing between the two RD_FILL requests
       of a line.
     - ``test=cache`` and ``test=write``, which check that no read request
       lies between the two RD_FILL of a line
   * - P8
     - A waiting safety report can be replaced unseen
     - A WRITE_DROPPED, or a HOST_READ_HAZARD, that finds its queue input
       taken waits in one holding register. When the input is taken again in
       the next cycle and another report of the same kind arrives, it
       replaces the held one, which is lost and not counted in
       REPORTS_LOST. READ_UNCORRECTABLE responses with dropped writes, or
       RESPONSE_LOST with host read hazards, in consecutive cycles do this.
     - Medium
     - The held report is kept and the new one is counted as lost, so
       REPORTS_LOST stays exact.
     - ``test=hazard``, reports raised in consecutive cycles
   * - P9
     - A HOST beat in the cycle of its codeword's WR_DATA is not flagged
     - The pipeline model of the revised write path, with host reads that
       break front-end rule 1: a HOST beat arrived in the cycle in which the
       front end took the WR_DATA of its codeword. The write was still inside
       the engine, but the registered descriptor was compared a cycle later,
       when an entry that had left the compares with its WR_DATA no longer
       matched (``tests/cases/model_hazard_in_release_cycle.txt``).
     - Medium
     - A closed entry stays in the HOST compare until its release, the cycle
       after its WR_DATA is taken. The RTL compares the beat with every live
       entry, and the design plan says so under Write path.
     - ``revision_tb`` test ``hazard_release``, the model case with the beat
       from two cycles before to one cycle after the WR_DATA
   * - P10
     - A drain could write back a line that an entry pins
     - The message model of the revised write path let a FLUSH write back
       and invalidate a line whose residency was granted to an entry still
       waiting for its old data. The write-back cleared the dirty mark that
       the grant had made, and the entry's slice write, which sets no dirty
       bit, was lost (``tests/cases/model_flush_before_merge.txt``). The
       model was at fault, since the drain starts only once the write path
       is empty, but the order now carries the slice.
     - Medium
     - No line that an entry pins is written back: a pinned line is never a
       victim, and the drain starts only once the write path is empty. The
       design plan says so under Cache policy.
     - ``revision_tb`` test ``flush_resident``, the model case


Review of the revised write path
--------------------------------

The revision of the write path and the check-line cache for the partial-write
and write-stream rates was reviewed before its RTL was written, against the
requirements, the design plan and the interface specification alone, once for
ordering and hazards and once for budgets and rates. The plan was corrected
for each finding below.

.. list-table::
   :header-rows: 1
   :widths: 4 16 28 8 26 18

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The write compares miss the write in the merge stage
     - Two partial writes to one new codeword in consecutive cycles: the
       second is compared with a table that does not hold the first yet,
       takes a second entry, and both entries read the same old data, so the
       first write's bytes are lost. With one open place left, a write is
       taken behind a write that must wait.
     - High
     - A write taken in the cycle in which the write before it allocates is
       compared with that write's address, and the free entry, place and row
       are tested as they will be after that allocation. The plan states it
       under Write path.
     - ``test=write`` and ``test=hazard`` of the testbench, consecutive writes
       to one codeword; ``revision_tb`` test ``open_full``
   * - R2
     - A grant and an eviction can meet in one cycle
     - A full write's slice write to an absent line on the set of a residency
       request is evaluated in the cycle of the grant, before the way is held,
       and evicts the granted way. The entry's resident slice write later
       lands in a way that holds another line.
     - High
     - Grants and victim choices are made one at a time by the controller. A
       grant in the idle state is not made in a cycle in which the staged
       slice write is applied, and the staged slice write is evaluated again
       in the cycle after a grant, when the grant is held as pinned. The plan
       states it under Cache policy.
     - ``revision_tb`` test ``grant_evict``
   * - R3
     - HOST reads miss a write that waits in the merge stage
     - With every open place used, a partial write to codeword X waits in the
       merge stage. A HOST beat of X gets no HOST_READ_HAZARD and returns the
       old data as CLEAN.
     - Medium
     - A HOST beat is compared with the write in the merge stage as well as
       with the table. The plan states it under Write path.
     - ``revision_tb`` test ``open_full``
   * - R4
     - A full write in the cycle of an UNCORRECTABLE merge is dropped
     - A full write that merges in the cycle of an UNCORRECTABLE old codeword
       was dropped by one row of the specification and encoded by another,
       so the two sides of the merge window gave different DRAM content.
     - Medium
     - The drop is decided from the mask with the write that merges in that
       cycle, so a full write fills it and the entry is encoded. The
       interface specification says so under Requests that meet.
     - ``revision_tb`` test ``uncorrectable``
   * - R5
     - The drain of a FLUSH is not ordered against resident slice writes
     - A FLUSH taken while a resident entry waits for its old data
       invalidates the line, and the entry's slice write, which no longer
       reads the line state, is lost.
     - Medium
     - The drain starts only when the write path holds no write, entry or
       row and no residency request or slice write waits. The plan states it
       under Cache policy.
     - ``revision_tb`` test ``flush_resident``; ``test=config``
   * - R6
     - The open-place test halves the intake of full writes
     - With every open place used, each full write is followed by a cycle
       with ``fe_wr_ready`` low, 14.4 GB/s while 16 entries stand free.
     - Medium
     - The place is tested only for a write whose byte enables from the pins
       are not all set. A write outside the region with some bytes enabled
       may still wait a cycle.
     - ``revision_tb`` test ``open_full``; ``make rates``, test
       ``partial_full``, which misses its bound in the design plan under
       Macro access budget
   * - R7
     - Streams that change line within a check row run at half rate
     - Two interleaved streams, or a stream through codeword 0 of
       consecutive sets, pair no slices in the merge buffer and outrun the
       two-entry line-state buffer.
     - Medium
     - No change. The rate of one codeword per cycle is given for streams
       that write each line's codewords in turn, with the lines in any order,
       and half rate is stated for the others under Macro access budget.
     - ``make rates``, tests ``stream`` and ``scatter`` for streams by line,
       ``interleave`` and ``stride`` for the half rate, which both miss
   * - R8
     - The entry life was one cycle short
     - The hinted line state is in the buffer a cycle later than the table
       gave, so the life is longer and the rates lower than derived.
     - Low
     - The table was rewritten from the RTL's pipeline, with the request
       arbiter's cycle: 138 cycles, one partial write every 8.63 cycles at 16
       entries and 4.31 at 32.
     - ``make rates``, test ``partial``
   * - R9
     - The four-cycle bound follows from the cap on open entries
     - At 32 entries the table has 48 entries, and 34 open places would
       give one partial write every 4.0 cycles.
     - Low
     - No change. The 32 entries of the specification are the open
       read-modify-write entries, and 34 open places would be a 34-entry
       design. The miss stays open in ``signoff/pending``.
     - ``make rates``, test ``partial`` at 32 entries
   * - R10
     - A read stream with fills cannot run at one codeword per cycle
     - A line-sequential read stream through absent lines gets RETRY for
       the rest of a line while its fill is in flight, 18 DFI beats for eight
       codewords.
     - Low
     - The plan gives one codeword per cycle for reads that hit and states
       the 18 beats for a stream through absent lines.
     - Not measured
