Fellfield-ECC verification
==========================

The top-level testbench ``fellfield_ecc_tb`` (``tb/fellfield_ecc_tb.sv``)
instantiates ``fellfield_ecc`` as ``dut`` with its default parameters and
surrounds it with the models of its neighbours. Its expectations come from the
interface specification and the Fellfield-ECC design plan, not from the RTL.
``tb/rs_code_pkg.sv`` holds the testbench's own GF(2^8) arithmetic, RS(40,32)
encoder, bounded-distance decoder of radius two and erasure solver. Before the
decode run uses them, they are checked against all 400 records of
``tests/cases/rs_vectors.hex``, which the reference model writes.

Testbench
---------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Model
     - Behaviour
   * - Front end
     - Offers host writes and configuration packets on fe_wr and issues host
       and PLAIN reads. It keeps front-end rules 1 to 6, counts the writes of
       each codeword that are inside the engine by ``fe_mrq_count``, retries
       a read that got RETRY once a fill of its line has arrived (after 300
       cycles at the latest), and holds barrier packets until no host read is
       in flight.
   * - Memory requests
     - Takes requests with a programmable ``fe_mrq_ready`` duty, returns RD_OLD
       and RD_FILL in request order after a round trip of 120 cycles by
       default, with the two FILL beats in consecutive cycles, and pulls every
       WR_DATA and WR_CHECK once, after 1 to 4 cycles by default, in random
       order among addresses.
   * - PHY and DRAM
     - Delivers one read beat per cycle with its descriptor and random data
       on idle cycles, and captures the DFI write beat 4 cycles after each
       pull. DRAM starts as a consistent image of hashed data and check lines.
       A read of an address waits for every earlier write to it, and a pull
       waits for every earlier read of its address, so DRAM order follows
       request order.
   * - Safety manager
     - Acknowledges reports on ck_safe (10 ns) at random, always, or never,
       and matches each transfer against the expected reports.

A run sets ck_mc from ``+period_ns``, selects its sequence with ``+test``,
seeds the testbench's own random numbers with ``+seed`` and prints a line per
event with ``+trace``. ``scan_en`` and ``scan_mode`` are held low and
``scan_in`` at 0. A watchdog ends a run after 400,000 cycles, a run stops
after 20 errors, and the last line is ``BENCH PASS`` or ``BENCH FAIL``.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port or item
     - Check
   * - Responses
     - Exactly one for each HOST and PLAIN beat, 11 cycles after it, in beat
       order, with its tag. Status and all 256 data bits equal the
       testbench decoder's result for the data as read and the slice the
       engine should hold. RETRY is accepted only where the slice can be
       absent, and is required where it cannot be present (see Cache
       residency).
   * - Memory requests
     - Operation, address, tag source bit, count and stability while not
       taken. RD_OLD only for a codeword with a pending partial write and no
       open entry, never ahead of the WR_DATA of an earlier write. RD_FILL
       pairs for CHECK_BASE + 2L and + 2L + 1 with no read between them, and
       one fill per line. WR_DATA counts add up to the writes taken, and a
       write taken more than 3 cycles before or after cycle 10 of the entry's
       OLD beat must fall on the stated side of the merge.
   * - DFI writes
     - A beat exactly 4 cycles after each pull and in no other cycle. WR_DATA
       mask and data against the writes applied in order to the corrected old
       codeword, all-ones for a dropped entry, inverted byte enables outside
       the region. WR_CHECK masks cover whole slices, and each written slice
       belongs to a codeword written since the last drain and equals one of
       its encoded versions.
   * - DRAM image
     - After every barrier, FLUSH and at the end of a run, each known codeword
       and its check slice in DRAM equal the expected image.
   * - Safety reports
     - Kind, address and info of every report, held until the acknowledge,
       low in the cycle after a transfer, none unexpected. Reports leave in
       the order of their events, apart from a WRITE_DROPPED or
       HOST_READ_HAZARD that waited, and every expected report arrives or is
       counted in REPORTS_LOST (see Safety report losses). CE_THRESHOLD
       follows the count of CORRECTED HOST and OLD results, lost responses
       included.
   * - Resets
     - From the assertion to the end of the walk ``fe_wr_ready``,
       ``fe_mrq_valid`` and ``fe_rsp_valid`` are low, beats are ignored and
       every write beat has an all-ones mask. A pull during the walk gives
       its beat. ``fe_wr_ready`` rises 256 to 262 cycles after the release,
       the same number after every reset, and a write and a read beat in that
       first cycle are taken. ``safe_rpt_valid`` is low during
       ``rst_safe_n``.

Cache residency
---------------

The testbench keeps the lines of each set and the valid slices of each line.
A line is placed in a free way when its first RD_FILL is taken or when a
write to it is taken. A set that has held more than two lines since the last
invalidation is inexact, because the testbench does not model the LRU order,
and a read there may get RETRY or its result. The result is still checked.

A fill takes its victim when it starts, and its RD_FILL can leave many
cycles later, behind write-backs and ``fe_mrq_ready`` stalls, or when it has
waited for a victim. A HOST beat that misses on a line absent from its set is
therefore noted as a fill that may have started, until an RD_FILL of that
line is taken. While the resident and
noted lines of a set add up to more than two, a resident line of that set may
already be gone, so a hit or RETRY is accepted for it. A line that the
testbench holds absent still must miss. The victim choice itself is checked
only by directed sequences of the cache run, for fills and for slice writes.

Safety report losses
--------------------

The queue holds the report on offer and three more. A report may be lost in
three cases, and the testbench allows a loss only in these:

* Four other reports, raised before it or at most 4 cycles after it, still
  held places. A report is taken to free its place 32 cycles after its
  transfer, because the ck_mc side frees it only once the acknowledge has
  passed the synchronizer. A REPORTS_LOST is taken to hold a place for the
  500 cycles before its transfer.
* It is a WRITE_DROPPED or HOST_READ_HAZARD within 4 cycles of another of
  its kind and of a READ_UNCORRECTABLE or RESPONSE_LOST on its input. The
  held report is then replaced and must be counted.
* It is a CE_THRESHOLD within 4 cycles of events on both inputs.

Event cycles are those of the response, the WR_DATA taken, or the OLD beat's
cycle 11. The specification does not tie the engine's event cycles to them,
which is the reason for the window of 4 cycles.

With a random acknowledge the specification does not say which events find
the queue full, so the number lost cannot be predicted. The testbench checks
conservation instead. A report that cannot have been lost must arrive, and
the REPORTS_LOST counts of a sequence must add up exactly to the reports that
did not arrive. Reports that may not have been raised at all (a hazard read's
UNCORRECTABLE, a drop after an unknown old codeword, reports cut by a ck_mc
reset) widen the upper bound only. A REPORTS_LOST whose running count exceeds
the reports still missing fails at once.

With the acknowledge held low the count is determined. Seven events in
separate cycles give the first four reports in order, then REPORTS_LOST with a
count of 3, and the decode run checks exactly that.

Runs
----

Each run is one entry of the testbench's plusargs. Cycles and times are
those of the sign-off bench check on the RTL of commit 8f5413a, where three
runs share the machine at a time, and the eleven runs take 15.1 s together.
Every run also passes with seeds 1 to 40. The ``workload`` row is that of
the sign-off bench check at commit 63201de, whose RTL is that of eb21088.

.. list-table::
   :header-rows: 1
   :widths: 24 56 10 10

   * - Plusargs
     - Covers
     - Cycles
     - Time (s)
   * - ``+test=decode``
     - Clean, corrected, erased and uncorrectable reads with errors in data
       and check symbols, the marked data die (also through a partial write)
       and the marked check die, PLAIN reads, the 400 vectors through the
       engine, CE_THRESHOLD, REPORTS_LOST and RESPONSE_LOST, seven lost
       responses with the acknowledge held low
     - 18,587
     - 0.8
   * - ``+test=write``
     - Full and partial writes of several shapes, writes outside the region,
       more partial writes than entries under back-pressure, pulls held until
       the store pool fills, an entry reaching count 255 (the first 250
       writes merge at one per cycle), random full writes
     - 24,097
     - 1.2
   * - ``+test=hazard``
     - Second write in each cycle from 4 before to 20 after the merge, merge
       then newer write, full write into a partial entry (also over an
       uncorrectable codeword), full then partial write, writes 1 to 6
       cycles after a read's beat, host read hazard, fill against newer
       slices, closed entry holding later writes, UNCORRECTABLE drop, three
       hazard reads with lost responses in consecutive cycles, two dropped
       entries against two UNCORRECTABLE reads and a lost CORRECTED read at
       offsets from -3 to +3 with CE_THRESHOLD at 1
     - 28,735
     - 0.9
   * - ``+test=cache``
     - Miss and one fill, write allocation, full writes in each cycle from 6
       before to 3 after a FILL beat, read stream over dirty victims, five
       lines of one set, two pinned lines and a third, the victim chosen by
       least recent use with a slice write as the last use, a full write to a
       set whose two ways are held by entries (one-slice write-around),
       the victim of an allocating slice write (empty way, then least recent
       use) with its set's line state buffered and fetched, pairs of
       allocating slice writes on sets that differ in one bit, a full write
       beside a fill that holds the last of the eight fill slots, read beats
       that carry the RD_FILL tags of a fill in flight, random traffic with
       evictions
     - 50,159
     - 2.1
   * - ``+test=config``
     - Marked-die changes among streaming reads, ignored registers, FLUSH
       with traffic in flight, region barrier with dirty lines, fills and
       entries in flight, check-area move, region capped at 2^27 beats,
       empty region, a full write, a one-byte write and a read on each side
       of REGION_BASE, REGION_LIMIT and the 2^27 cap in every address bit
     - 49,061
     - 1.6
   * - ``+test=model``
     - The three protocol-model counterexamples as directed sequences, the
       fill against a full write's slice at offsets from -4 to +6
     - 41,852
     - 1.4
   * - ``+test=reset_mc``
     - FLUSH, reset and read-back, ck_mc resets of 32 and 40 cycles in
       mid-traffic with beats and pulls during reset and walk, and a write
       and a read beat in the first cycle after each walk
     - 46,036
     - 1.7
   * - ``+test=reset_random +verilator+rand+reset+2 +verilator+seed+7``
     - Random start state, both resets at their minimum length, then each
       alone and both together in mid-traffic
     - 29,895
     - 0.9
   * - ``+test=reset_report``
     - ck_safe reset in mid-traffic with the acknowledge held high across it,
       ck_safe reset in each of 16 ck_safe cycles of a report's transfer,
       ck_mc reset in each of 72 ck_mc cycles of a transfer, both together
     - 70,071
     - 2.3
   * - ``+test=random +seed=3``
     - Mixed reads, full and partial writes, injected errors, marked-die
       changes and FLUSH with random back-pressure and pull delays
     - 33,042
     - 1.3
   * - ``+test=workload``
     - One host codeword offered per cycle, judged against 28.8 GB/s, full
       writes alone in set order and in a scattered order (measured, not
       judged), sustained partial writes with the cycles of their entries.
       The first full-write stream within lines must take at most 1.01
       cycles a write.
     - 60,260
     - 1.5

Figures
-------

Throughput
~~~~~~~~~~

The workload first writes a working set of 1,024 codewords (lines 0 to 127)
at one codeword per cycle. The front end then offers exactly one codeword in
every cycle: a read of a random codeword of the set, which goes out as a DFI
beat in that cycle, or the next full write of a stream that runs through the
set line by line, which is offered on fe_wr. Reads and writes are drawn 3 to 1.
A read is not drawn from the next 64 codewords of the write stream, because
front-end rule 5 would hold that write behind the read. A write that
fe_wr_ready refuses stays on offer and keeps the slot, and nothing else is
offered until it is taken.

A codeword counts when it is taken at the west pins, in the cycle of its
offer. A write counts when fe_wr_valid and fe_wr_ready are both high, and a
read when its response, other than RETRY, is taken 11 cycles after its beat.
Throughput is the codewords taken in a window of 20,000 cycles, which starts
500 cycles into the stream, divided by the window's cycles, times 32 bytes at
900 MHz. A window therefore cannot give more than one codeword per cycle, and
the run fails if it counts more offers or codewords than cycles. It also fails
under the specification's 28.8 GB/s, which is any cycle of the window that
takes no codeword. The cycles in which a write was refused (fe_wr_valid high,
fe_wr_ready low) are counted and printed.

The earlier count took responses about 15 cycles after their offer and
writes when they were taken, over 2,000 cycles, and its front end let writes
held back by a full queue drain beside new reads. It gave 28.85 GB/s for seed
1 and 28.75 to 28.89 GB/s over seeds 1 to 40. A trace of that testbench
(commit cf5319a, seeds 1 to 40, ``+trace``) shows no refused write in its
window, so the spread came from the count alone.

Seeds 1 to 20 of ``+test=workload +seed=N`` at commit 63201de give the
figures below, with the last row over all twenty.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Seed
     - Reads taken
     - Writes taken
     - Cycles with a write refused
     - Throughput (GB/s)
   * - 1
     - 15,079
     - 4,921
     - 0
     - 28.80
   * - 2
     - 14,918
     - 5,082
     - 0
     - 28.80
   * - 3
     - 15,046
     - 4,954
     - 0
     - 28.80
   * - 4
     - 14,968
     - 5,032
     - 0
     - 28.80
   * - 5
     - 14,980
     - 5,020
     - 0
     - 28.80
   * - 6
     - 14,944
     - 5,056
     - 0
     - 28.80
   * - 7
     - 14,902
     - 5,098
     - 0
     - 28.80
   * - 8
     - 15,025
     - 4,975
     - 0
     - 28.80
   * - 9
     - 14,974
     - 5,026
     - 0
     - 28.80
   * - 10
     - 14,985
     - 5,015
     - 0
     - 28.80
   * - 1 to 20
     - 14,902 to 15,122
     - 4,878 to 5,098
     - 0
     - min 28.80, mean 28.80, max 28.80

Write streams
~~~~~~~~~~~~~

The run then streams full writes alone, one offered per cycle, for 10,000
cycles after 100 cycles of lead-in. The first stream takes the lines in set
order, the second in a scattered order (the k-th line is 37k mod 128). Both
are measured and not judged. They are misses against the specification's one
codeword per cycle, and the plan's budget allows a write stream within lines
to run at full rate.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Stream (seed 1, commit 63201de)
     - Writes taken
     - Cycles with a write refused
     - Throughput (GB/s)
   * - Set order
     - 9,972
     - 28
     - 28.72
   * - Scattered order
     - 7,273
     - 2,727
     - 20.95

Writes are refused three cycles at a time, after the first write of a line
whose set's line state is not in the check-line cache's line-state buffer.
Probes bound into ``check_cache`` and ``write_path`` of a copy of the
testbench (not kept, because the testbench sees only the ports) traced each
case on seed 1. The cache's slice-write stage holds the line's first slice
for three cycles, two of line-state fetch from the tag macro and one in which
its flags are stale, so ``sw_ready`` is low. The slices behind it wait in the
write path's slice queue, the encoder reservation count passes
``ENCODE_DEPTH`` - 4, ``alloc_blocked`` is set, and ``fe_wr_ready`` falls in the
cycle after each write until the stage has drained. The cache reads the line
state of set + 1 ahead, so in set order only the wrap from line 127 to line 0
costs the three cycles (28 refused cycles in 10,000). In the scattered order
every line does (909 lines, 2,727 cycles). In the 3 to 1 mix the slice queue
absorbs the hold and no write is refused. Seeds 1 to 20 give the same
figures, apart from 25 refused cycles for seed 16 in set order.

A scratch copy of the testbench of commit 63201de added a mixed stream
whose writes take the lines in the scattered order, over 20,000 cycles on
seeds 1 to 3. The hold costs throughput once writes are half the stream.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Reads to writes, scattered line order
     - Cycles with a write refused
     - Throughput (GB/s)
   * - 3 to 1
     - 0
     - 28.80
   * - 1 to 1
     - 13 to 24
     - 28.77 to 28.78
   * - 1 to 3
     - 1,851 to 1,939
     - 26.01 to 26.13

Other figures
~~~~~~~~~~~~~

The partial-write figures come from the same run, with the cycles of each
entry printed by span. The Fellfield-ECC design plan gives them under
Pending entries.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Figure (seed 1, commit 63201de)
     - Measured
     - Target
   * - ``throughput_gbps``
     - 28.80
     - at least 28.8
   * - ``throughput_refused_cycles``
     - 0
     - 0
   * - ``write_stream_gbps``, set order
     - 28.72
     - 28.8 (not judged, a miss)
   * - ``write_scatter_gbps``, scattered order
     - 20.95
     - 28.8 (not judged, a miss)
   * - ``read_latency_cycles`` (every run that reads)
     - 11
     - at most 12
   * - ``partial_write_interval_cycles``, slices resident
     - 10.24 (9.97 to 10.27 over seeds 1 to 20)
     - 8.4 at 16 entries
   * - ``partial_write_miss_interval_cycles``, slices missing
     - 16.04 (15.08 to 16.04 over seeds 1 to 20)
     - 8.5 at 16 entries
   * - ``full_write_interval_cycles``, resident lines
     - 1.001
     - 1
   * - ``random_write_interval_cycles`` (``+test=write``)
     - 4.39
     -

Two scratch copies of the testbench of commit dc1e0b1 showed that the new
checks fail. One
front end also offered the next write in 20% of the cycles that carry a read
beat, and the run failed with "22959 offers and 22955 codewords taken in
20000 cycles, more than one a cycle". The other took memory requests in only
30% of cycles during the window, so entries waited for their WR_DATA, and the
run failed with "throughput 28.74 GB/s is under 28.8 GB/s: 39 of 20000 cycles
took no codeword, 39 of them with a write refused". The testbench's own
checks that come with them (a read of the stream finds a quiet codeword, every
entry's allocation is seen, each partial-write window completes an entry) each
failed on a copy of commit 63201de with that event taken away.

Write rates
~~~~~~~~~~~

The write-rate testbench ``write_rate_tb`` (``tests/cases/write_rate_tb.sv``)
measures partial writes and write streams at the pins, with
``PENDING_ENTRIES`` passed down to ``dut``. Its front end keeps front-end rules
1 to 6 and takes every memory request. It returns each RD_OLD and RD_FILL beat
120 cycles after its request was taken, in request order and with the two
FILL beats of a line in consecutive cycles, and pulls each WR_DATA and
WR_CHECK once, oldest first, from the cycle after it was taken. Its DRAM model
starts with check beats that encode the data. Every WR_DATA beat must carry
the codeword as the model has it after the writes that the request ends,
every slice that a WR_CHECK writes must encode a version of its codeword, and
every read must return CLEAN with the model's data in cycle 11. At the end of
a run every written codeword is read back, the engine is flushed, and the
DRAM data and check slices are compared with the model. A run ends with BENCH
PASS or BENCH FAIL. The builds take the clock gate cell from
``tests/cases/clock_gate_cell.sv``, because the kit's model of it is written
with user primitives that Verilator cannot read.

.. list-table::
   :header-rows: 1
   :widths: 12 48 18 22

   * - Test
     - Traffic
     - Window
     - Figures
   * - ``partial``
     - Full writes make lines 0 to 511 resident. Partial writes with random
       byte enables then go to random codewords of those lines, with one
       always waiting on fe_wr.
     - 3,000 cycles, after 1,000
     - ``partial_rd_old_interval_cycles`` (cycles per RD_OLD taken, the
       rate), ``partial_write_interval_cycles``, mean cycles from a write
       to its RD_OLD, RD_FILL and WR_CHECK requests
   * - ``partial_miss``
     - As ``partial``, from an empty cache, to fresh lines, one write a line
       and two lines a set
     - 1,500 cycles, after 600
     - The same, named ``partial_miss_``
   * - ``stream``
     - Full writes, one offered per cycle, through the 512 resident lines in
       line order, so the sets come in order
     - One pass of 4,096 codewords, after 200
     - ``stream_gbps``, ``stream_refused_cycles``
   * - ``scatter``
     - As ``stream``, in a seeded shuffle of the lines
     - As ``stream``
     - ``scatter_gbps``, ``scatter_refused_cycles``
   * - ``evict``
     - Full writes, one offered per cycle, through lines 512 to 1023 while
       lines 0 to 511 are resident and dirty, so every new line evicts a
       dirty one
     - 3,000 cycles, after 500
     - ``evict_gbps``, ``evict_dfi_write_share`` (DFI write beats per
       cycle), ``evict_refused_cycles``
   * - ``mixed``
     - Reads of random resident codewords and full writes by line, 3 to 1,
       one codeword offered per cycle
     - 3,000 cycles, after 200
     - ``mixed_gbps``, ``mixed_refused_cycles``
   * - ``interleave``
     - Full writes, one offered per cycle, through 96 resident lines of a
       seeded shuffle taken two at a time and written codeword by codeword
       (line A codeword 0, line B codeword 0, line A codeword 1, and so on)
     - One pass of 768 codewords, after 200
     - ``interleave_gbps``, ``interleave_refused_cycles``
   * - ``stride``
     - Full writes, one offered per cycle, to codeword 0 of 96 consecutive
       resident lines from a seeded start, so the sets come in order, then
       to codeword 1 of each, and so on
     - One pass of 768 codewords, after 200
     - ``stride_gbps``, ``stride_refused_cycles``
   * - ``partial_full``
     - Bursts of ``PENDING_ENTRIES`` partial writes with random byte enables
       to a seeded shuffle of the codewords of lines 256 to 511, each
       followed by 64 full writes through lines 0 to 255 in line order, all
       lines resident and one write offered per cycle
     - 12 bursts, after 6
     - ``partial_full_gbps``, ``partial_full_refused_cycles``, split into
       ``partial_full_refused_full_cycles`` and
       ``partial_full_refused_partial_cycles`` by the write refused,
       ``partial_full_burst_cycles`` and
       ``partial_full_rd_old_interval_cycles``

Every test also prints ``read_latency_cycles``, the longest time from a HOST
beat to its response. Once a cache is full of lines that partial writes have
made dirty, every fill evicts one, and each partial write then makes five
requests on fe_mrq (two RD_FILL, RD_OLD, WR_DATA and WR_CHECK), which no
stream can pass faster than one write every five cycles. The ``partial_miss``
window therefore ends before the 513th fresh line even at one write every
4.25 cycles, and the test prints the WR_CHECK requests of its window.

``make rates`` runs ``scripts/rate_check.py``, which builds the testbench
with Verilator at 16 and 32 entries, runs each test on seeds 1 to 20, four
processes at a time, and prints the mean, minimum and maximum of each figure.
The targets stand in a table of the script, each with the specification's
figure where the plan gives one and the bound derived in the plan. A rate is
judged on its worst seed, against the specification's figure and against the
derived bound, each where there is one, with a tolerance for events cut by
the window's edges. A miss is OPEN when ``signoff/pending`` has a row under
the rate's key (``partial_write_interval`` for partial writes,
``write_stream_throughput`` for streams) and FAIL otherwise. A build or run
that fails, a run without BENCH PASS, a missing figure and an unparsed line
fail the check. ``make rates-bad`` judges
``tests/cases/rate_figures_bad.txt``, the figures of seed 1 with one read
latency of 12 cycles, and passes only when the check fails on it. ``make
rates-bad-interleave`` judges ``tests/cases/rate_figures_bad_interleave.txt``,
the figures of seed 1 at commit e5d5278 with the interleaved, strided and
burst rates set just outside their tolerances at both sizes, without
``signoff/pending``, and passes only when each of those six rows fails.

.. list-table::
   :header-rows: 1
   :widths: 36 10 26 16 12

   * - Figure (``make rates``, commit 376bb74, seeds 1 to 20)
     - Entries
     - Mean (min to max)
     - Target
     - Verdict
   * - ``partial_rd_old_interval_cycles``
     - 16
     - 8.63 (8.60 to 8.67)
     - 8.63, derived
     - PASS
   * - ``partial_rd_old_interval_cycles``
     - 32
     - 4.29 (4.28 to 4.29)
     - 4, specification; 4.31, derived
     - OPEN against 4, PASS against 4.31
   * - ``partial_miss_rd_old_interval_cycles``
     - 16, 32
     - 16.48 on every seed
     - 16.5, derived
     - PASS
   * - ``stream_gbps``, ``stream_refused_cycles``
     - 16, 32
     - 28.80, 0
     - 28.8, 0
     - PASS
   * - ``scatter_gbps``, ``scatter_refused_cycles``
     - 16, 32
     - 28.80, 0
     - 28.8, 0
     - PASS
   * - ``evict_gbps``
     - 16, 32
     - 23.04, with one DFI write beat in every cycle
     - 23.04, derived
     - PASS
   * - ``mixed_gbps``
     - 16, 32
     - 28.80
     - 28.8
     - PASS
   * - ``read_latency_cycles``, all tests
     - 16, 32
     - 11
     - 11
     - PASS

The check took 179 s with its two builds and ended RATE CHECK OPEN. With
slices resident a write waits 13.7 cycles at 16 entries and 9.4 at 32 from
being taken to its RD_OLD. With slices missing the test makes no WR_CHECK in
its window, and each seed gives the same interval, because the line order is
fixed and the byte enables do not change the timing. The specification's four
cycles at 32 entries lies below the floor of 4.06 cycles that the plan derives
(130 cycles of entry life over 32 entries), so that row stays open. Before the
revision (commit 7311556, the RTL of release 1.2) the same check measured one
RD_OLD every 10.26 cycles at 16 entries and 9.81 at 32, 16.91 with slices
missing, and 20.98 GB/s with 1,528 refused cycles in the scattered stream.
The check also failed on one intermediate revision (commit d62adeb), whose
hint of the write in the merge stage passed through two registers: the
scattered stream refused up to 2 cycles on some seeds (28.79 GB/s), and the
check ended RATE CHECK FAIL on ``scatter_refused_cycles``.

The three tests added for design review findings R6 and R7 miss their
bounds at both sizes. Their rows in ``signoff/pending`` make those misses
OPEN in the same run.

.. list-table::
   :header-rows: 1
   :widths: 36 10 26 16 12

   * - Figure (``make rates``, commit 376bb74, seeds 1 to 20)
     - Entries
     - Mean (min to max)
     - Target
     - Verdict
   * - ``interleave_gbps``
     - 16, 32
     - 7.32 (7.31 to 7.35)
     - 14.4, derived
     - OPEN
   * - ``stride_gbps``
     - 16, 32
     - 7.20 on every seed
     - 14.4, derived
     - OPEN
   * - ``partial_full_gbps``
     - 16
     - 11.76 (11.51 to 12.14)
     - 16.70, derived
     - OPEN
   * - ``partial_full_gbps``
     - 32
     - 10.52 (10.37 to 10.63)
     - 20.03, derived
     - OPEN
   * - ``partial_full_burst_cycles``
     - 16, 32
     - 195.9 (189.8 to 200.3), 263.0 (260.0 to 266.5)
     - 138, derived
     - reported
   * - ``partial_full_refused_full_cycles``
     - 16, 32
     - 570 (512 to 614), 1,071 (1,034 to 1,110), in 12 bursts of 64 full
       writes
     -
     - reported

A scratch copy of the testbench, not kept, with windows of 192 lines and 20
bursts, counted the cache controller's work in the windows of seed 1 at 16
entries. In ``stride`` every codeword takes four cycles in the slice-write
stage: a write-back of the dirty line-state entry, a tag read, the capture,
and an evaluation of the captured state, after which the slice is written. The hint of the next write does not
fetch ahead, because a hint waits while the staged slice write has no line
state. In ``interleave`` each codeword takes three cycles with both lines in
the buffer, since the merge buffer reads the other half of its row and writes
the row before it takes the next slice. The slice queue keeps the write in
the merge stage several codewords ahead, so part way through each pair its
hint names a line of the next pair and displaces a line still being written,
whose codewords then fetch their line state again. In ``partial_full`` the
full writes are refused about 50 times in each burst of 64 at 16 entries. In
804 of 1,052 such cycles of a 20-burst window the encoder's slice queue was
nearly full, which points to the cache's slice-write stage falling behind
once the partial writes' slice writes and residency fetches come between the
stream's slices. The partial writes are refused mostly for want of an open
place.

Two scratch copies of the RTL of commit ee927aa, not kept, showed that the
testbench of commit 76dd989 fails on wrong behaviour. With byte 0 of the
old-data merge mask inverted in ``write_path``, ``partial`` and
``partial_miss`` failed on the data of WR_DATA beats. With every slice of a
WR_CHECK unmasked in ``check_cache``, ``partial_miss`` and ``evict`` failed on
slices of codewords that were never written. Both copies passed ``stream``
and ``mixed``.

Revised write path
------------------

The testbench ``revision_tb`` (``tests/cases/revision_tb.sv``) checks the
pending table of the revised write path at the pins of ``fellfield_ecc`` with
its default parameters, so 16 open places in a table of 32 entries. Its front
end, PHY and DRAM models follow those of ``write_rate_tb``, with these
additions: RD_OLD and RD_FILL beats can be held back or delayed, ``fe_mrq_ready``
can be held low from a given RD_OLD on or for WR_DATA alone, WR_DATA pulls can
be held back, the PHY can add symbol errors to every read of a codeword until
a write beat replaces it, a host read can be placed in a given cycle, and a
read can be issued with the PLAIN kind. A
run selects its sequence with ``+test``, seeds the testbench's random numbers
with ``+seed`` (1 by default) and prints every refused write and every
request taken with ``+trace``. The testbench is an extra bench of the
sign-off configuration, so it counts for coverage and mutants but not for
the bench check.

Besides the checks of ``write_rate_tb`` on requests, write beats and the DRAM
image, every run checks these rules:

* An RD_OLD must not leave while an earlier write of its codeword is inside
  the engine.
* A WR_DATA count must include every write taken more than 3 cycles before
  the entry's merge and no write taken more than 3 cycles after it. An entry
  over an UNCORRECTABLE old codeword whose merged byte enables are not all
  set must be pulled with an all-ones mask and give a WRITE_DROPPED report
  with its count.
* A host beat must give a HOST_READ_HAZARD report with its tag exactly when a
  write of its codeword is inside the engine in the beat's cycle 0, and its
  response must come in cycle 11 with that tag. Every other report must be
  expected.
* When ``fe_wr_ready`` rises after a FLUSH, every write taken before it must
  have ended and every WR_DATA and WR_CHECK must have been pulled.

Each run ends with a read-back of every written codeword, a FLUSH and a
compare of the DRAM data and check slices with the model. A watchdog stops a
run at 200,000 cycles, and the last line is ``BENCH PASS`` or ``BENCH FAIL``.

.. list-table::
   :header-rows: 1
   :widths: 20 60 10 10

   * - Plusargs
     - Sequence and checks
     - Cycles
     - Time (s)
   * - ``+test=open_full``
     - The idle write pins keep the last packet throughout. Sixteen partial
       writes on resident lines hold every open place with their old data
       held back, and exactly 16 RD_OLD leave. Then 48 full
       writes and 48 writes outside the region with every byte enabled are
       offered one a cycle and must be taken in 96 cycles. A seventeenth
       partial write is taken and waits, with a full write behind it that
       must not be taken, and a host read of its codeword must be a hazard.
       One old beat is returned. ``fe_wr_ready`` must stay low until the
       merge in its cycle 10 and rise within 8 cycles of it, and the waiting
       write's RD_OLD must leave after the merge and within 12 cycles of it.
       With one open place left, two partial writes to one new codeword in
       consecutive cycles must share an entry and one RD_OLD, and of two
       partial writes to two new codewords the second must wait for a merge.
     - 11,107
     - 0.26
   * - ``+test=outside_partial``
     - As ``open_full``, with 32 of the writes outside the region carrying
       some byte enables. Each of them may cost one cycle, because the region
       compare is not decoded before the register (design plan, Write path),
       and no other write may be refused.
     - 11,137
     - 0.27
   * - ``+test=closed_entry``
     - A partial write merges while its WR_DATA is held back 16 cycles with
       ``fe_mrq_ready`` low from its RD_OLD on. Host reads in cycles 1, 5, 15
       and 16 after the merge (16 is the cycle in which the WR_DATA is taken)
       must be hazards, and reads in cycles 17 and 18 must hit CLEAN with the
       new data. A second partial write then arrives in each cycle from one
       before the merge to one after the WR_DATA is taken, with a hazard read
       in the window. The same is repeated with the WR_DATA taken when it is
       offered (9 cycles after the merge). Entries closed from the start follow: a
       full write and then a partial or a full write, and two writes outside
       the region. With the first WR_DATA held back 24 cycles, the second
       write arriving 1 to 8 cycles after the first and a host read between,
       the second write must wait for that WR_DATA. Each codeword is read
       back.
     - 24,158
     - 0.41
   * - ``+test=reuse``
     - Forty-eight partial writes on resident lines, with every WR_DATA held
       back. More than 16 merged writes must wait for their WR_DATA at once,
       the writes inside the engine must reach exactly 33 (32 entries and a
       write held on the port) with ``fe_wr_ready`` low, and every write must
       land after the release.
     - 10,988
     - 0.30
   * - ``+test=uncorrectable``
     - Two partial writes merge over a codeword with three symbol errors in
       every read, on a line that is resident and clean and on a missing line.
       WR_DATA with count 2 and an all-ones mask, WRITE_DROPPED with count 2,
       a WR_CHECK of the slice in the next FLUSH, the DRAM data and slice
       unchanged, and a later read UNCORRECTABLE with READ_UNCORRECTABLE.
       Then a full write to such a codeword in each cycle from 4 before to 4
       after the merge must end with its own data in DRAM and read CLEAN.
     - 16,971
     - 0.40
   * - ``+test=flush``
     - Eight partial writes on resident lines wait for their old data, and
       full writes and writes outside the region for the pulls of their
       WR_DATA, when a FLUSH is taken. The old data is held back 4,000 cycles
       and the pulls 4,000 cycles more, longer than the cache alone takes to
       drain, and ``fe_wr_ready`` must stay low throughout. Afterwards the
       DRAM image must match and reads of flushed lines must get RETRY.
     - 20,469
     - 0.35
   * - ``+test=scatter``
     - Full writes through 128 resident lines in two shuffled orders, eight
       a line, must be taken one a cycle, as the plan's access budget allows
       in any set order
     - 13,726
     - 0.47
   * - ``+test=grant_evict``
     - Lines A and B fill both ways of a set, A the least recently used. A
       partial write to A and a full write to a third line of the set are
       taken from 2 cycles apart in one order to 10 in the other. Taken
       before the grant, the full write evicts A and the partial write fills
       it again. Taken after it, B is evicted. Both writes must read back
       and match in DRAM.
     - 13,396
     - 0.23
   * - ``+test=entry_sweep``
     - With every WR_DATA held back, n full writes fill n entries, for n
       from 0 to 30, and the next write takes each place of the table in
       turn, with the idle write pins keeping the last packet. It is a full
       write followed 3 cycles later by a partial write to its codeword,
       which must wait for the first WR_DATA, or a partial write that must
       end with a count of 1.
     - 24,905
     - 0.42
   * - ``+test=hazard_release``
     - ``model_hazard_in_release_cycle``: the WR_DATA of a full write is
       taken in one cycle T alone, and a host beat of the codeword in cycle
       T + k, for k from -2 to +1, must be a hazard for k <= 0 and hit CLEAN
       for k = +1. The pull comes no earlier than T + 2.
     - 10,099
     - 0.24
   * - ``+test=flush_resident``
     - ``model_flush_before_merge``: a partial write on a missing line, a
       FLUSH in the next cycle, and the OLD beat held back 60 cycles past the
       FILL beats. No WR_CHECK of the line may leave while the write is
       inside the engine, the check line in DRAM must hold the merged slice
       when ``fe_wr_ready`` rises, and the next read must get RETRY and then
       CLEAN.
     - 12,277
     - 0.18
   * - ``+test=grant_clean``
     - After a FLUSH, lines L and M of a set are filled by host reads, L the
       least recently used. A partial write (bytes 8 to 23) to L is taken
       with full writes to a third line of the set around it, each case in
       its own set: one full write 1 to 8 cycles before it, two or three in
       the cycles just before it, and full writes in the cycle before it and
       the cycles after it or in the cycles after it alone. The partial write
       must end with a count of 1 and its merged codeword written with mask 0
       and held in DRAM, with no report, and every codeword must read back
       CLEAN.
     - 18,943
     - 0.30
   * - ``+test=slice_place``
     - Two lines of a set are made dirty by full writes and a line P of
       another set is filled by a host read. Partial writes to P's eight
       codewords get their old data 40 cycles after each RD_OLD. From 4 to
       20 cycles before P's last merge, one case each, 24 full writes one a
       cycle go to slice 4 of absent lines of the first set, each evicting a
       dirty line, and a FLUSH follows. Every written-back slice must encode
       a version of its own codeword, and the DRAM image must match.
     - 62,505
     - 1.34
   * - ``+test=slice_place_mix``
     - Eight phases, each with 16 lines and two dirty lines in each of four
       sets made resident. Rounds of 1 to 8 partial writes to the 16 lines,
       with old data 20 to 60 cycles after each RD_OLD, and after 0 to 60
       cycles 4 to 32 full writes to absent lines of the four sets, make
       about 500 writes. A FLUSH and a compare of the DRAM image end each
       phase. The sequence depends on ``+seed``.
     - 57,701
     - 1.75
   * - ``+test=set_pairs``
     - All 512 lines are made resident by full writes. Each line's eight
       codewords are then written in turn, the lines in the order s + 256, s
       for sets 0 to 63 and then s, s + 256 for sets 64 to 127. Each pass of
       1,024 full writes must be taken one a cycle with no refused cycle, as
       the design plan allows under Cache policy.
     - 20,132
     - 0.80
   * - ``+test=read_stream``
     - After a FLUSH, 64 HOST reads of absent lines in 64 sets are issued one
       a cycle. A read whose RETRY is not followed by an RD_FILL of its line
       within 8 cycles is issued again 8 to 16 cycles later, so a beat
       arrives in every cycle. Each of the first eight misses must have an
       RD_FILL of its line within 64 cycles of its RETRY, and every read
       must end within 4,000 cycles. A partial write to a resident line is
       then taken amid 1,000 hits issued one a cycle, and its RD_OLD must be
       taken within 32 cycles and its WR_DATA within 48 cycles of its OLD
       beat.
     - 16,272
     - 0.36
   * - ``+test=readback_pulls``
     - With 128 lines resident, a partial write to a resident codeword is
       followed by 500 full writes through resident lines offered one a
       cycle, each WR_DATA pulled in the cycle after it is taken, and then
       the same with 1,500. Both times the partial write's WR_DATA must be
       taken within 48 cycles of its OLD beat.
     - 13,690
     - 0.41
   * - ``+test=slot_free``
     - For k from 1 to 8, after a FLUSH, eight HOST misses 20 cycles apart
       on lines of eight sets start eight fills, whose FILL beats return 150
       to 290 cycles after their RD_FILL. Each read is issued again 480
       cycles after its second FILL beat and must hit. A miss on a ninth line
       30 cycles after the k-th install (33 after its second FILL beat) must
       have an RD_FILL of its line within 64 cycles of its RETRY.
     - 35,599
     - 0.66
   * - ``+test=miss_sweep``
     - For each offset d from -6 to +20, after a FLUSH, a partial write
       (bytes 8 to 23) to an absent line is taken in cycle T, and a HOST read
       of an absent line of another set arrives in cycle T + d. The read must
       get RETRY and an RD_FILL of its line within 64 cycles.
     - 77,430
     - 1.15
   * - ``+test=reservation``
     - In each of seven cases, HOST misses fill a line A in each of eight
       sets while a dirty line B holds the other way. Other lookups on the sets and
       full writes to two absent lines C and D of each set, set by set or in
       consecutive cycles, come before the reads are issued again, one a
       cycle, within 480 cycles of the first second FILL beat (at a random
       cycle up to 400 where the traffic allows). The other lookups differ by
       case: none, hits on the other codewords of A, hits on B, HOST reads
       outside the region at the set's offsets, PLAIN reads of the codewords
       of A, a miss on a line E with its own fill, and the OLD beat of a
       partial write to B. Every read of A must hit, and a read of C just
       after it must get RETRY. After full writes to two more absent lines,
       a read of A must get RETRY. Sets, slices and cycles depend on
       ``+seed``.
     - 22,284
     - 0.57
   * - ``+test=fill_fetch +seed=36``
     - Lines La and Lb of two sets are made resident. Full writes to La and
       Lb are taken in cycles T and T + 1, HOST reads of absent lines of
       eight other sets arrive in cycles T + 2 to T + 9, and a partial write
       (bytes 8 to 23) to an absent line of an eleventh set is taken in cycle
       T + 6. The reads are issued again 3,000 cycles later. Each miss must
       have its RD_FILL within 64 cycles of its RETRY, both full writes their
       WR_DATA within 64 cycles of their take, and the partial write its
       RD_OLD within 280 cycles of its take, one slot life after the first
       miss's RD_FILL and then its own fill. A random mix of reads and partial
       and full writes after a FLUSH follows, and the engine must be idle
       within 3,000 cycles of its last offer.
     - 19,395
     - 0.72
   * - ``+test=reservation_spill``
     - HOST misses fill lines A1 to A8 in eight sets, and their reads are
       issued again 400 cycles after each second FILL beat. Lines B1 to B8 of
       other sets are filled while A's reservations live, and full writes to
       two absent lines of each B set follow. A's reads hit, and 20 cycles
       later a HOST read misses on a line C of another set. C must have its
       RD_FILL within 24 cycles of its RETRY, and every read of B issued again
       480 cycles after its second FILL beat must hit.
     - 13,097
     - 0.41
   * - ``+test=stream_fills``
     - One line in each of sets 0 to 49 is made resident by full writes of
       its eight codewords. A HOST beat comes in every cycle for 300 cycles,
       misses on lines of eight other sets in cycles 0, 5, 10 up to 35 and
       hits on the 50 lines in the others. Each miss must have its RD_FILL
       within 64 cycles of its RETRY.
     - 13,060
     - 0.45
   * - ``+test=stream_grant``
     - HOST reads of codewords of 50 resident lines, one a cycle for 3,000
       cycles, and a partial write to a resident codeword of a further line
       taken 100 cycles into them. Its RD_OLD must come within 32 cycles of
       its take and its WR_DATA within 48 cycles of its OLD beat. Fails on
       this RTL (see Not covered).
     - 13,036
     - 0.47
   * - ``+test=reservation_expiry``
     - In eight sets, at random offsets within the 256-cycle period, a line A
       is filled for a HOST miss whose read is never issued again, and a full
       write makes A's way the least recently used. Full writes to two absent
       lines B and C, the second taken out within 512 cycles of A's second
       FILL beat, must leave A resident and evict B. Full writes to D and E
       772 cycles or more after the beat must evict A. In alternate sets two
       lines X and Y are reserved 170 to 300 cycles apart, and a full write
       after X's 768 cycles but within Y's 512 must evict X and keep Y.
     - 12,246
     - 0.36
   * - ``+test=reservation_sweep``
     - In every set, lines A0 and A1 are filled for HOST misses, so both
       ways are reserved, and reads of their other codewords must hit. A full
       write to an absent line, taken out within 512 cycles of the earlier
       second FILL beat, must go around the cache (a WR_CHECK of its check
       beat within 100 cycles), and the reads of A0's and A1's own codewords
       must then hit. Two more lines B0 and B1 then fill both ways and are
       never read again, and full writes to two absent lines offered 772 to
       804 cycles after the later second FILL beat must both hit.
     - 30,779
     - 1.52
   * - ``+test=reservation_order``
     - In every set, a full write puts a line P in one way, a HOST miss
       fills X into the other (way 1), and a second miss fills Y 331 to 433
       cycles later, evicting P. A full write to P offered 772 cycles or
       more after X's second FILL beat and taken out within 512 cycles of
       Y's must leave P and Y resident, so X was evicted. The second pair of
       each set runs the other order (way 0 first).
     - 31,744
     - 1.64
   * - ``+test=reservation_release``
     - Both ways of every set are filled for HOST misses in two rounds, two
       sets at a time with four different slice numbers, and each set has a
       line written first in one round only, so its ways are installed in
       opposite orders in the two rounds. While lines A and B of a set are
       reserved, hits on the other codewords of the pair come first. A full
       write to an absent line must then leave A resident, A's hit must end
       its reservation so that the next full write evicts A and keeps B, and
       B's hit must let a further full write evict B. Every A and B is read
       at the end of its round and must get RETRY.
     - 39,442
     - 1.99
   * - ``+test=lsb_writeback``
     - After a FLUSH, the eight codewords of lines 150 to 199, 1322 (set 42)
       and 1618 (set 82) are written in full, and codeword 0 of line 1618
       once more. HOST beats come one a cycle from cycle -20 to 60, hits on
       lines 150 to 199 apart from a hit on line 1322 in cycle 2, a miss on
       the absent line 890 (set 122) in cycle 7 and no beat in cycle 11. A
       partial write (bytes 8 to 23) to the absent line 810 of set 42 must
       be taken in cycle 0 and a full write to line 1618 in cycle 6. Line
       810 must have its RD_FILL before line 890, which must have its
       RD_FILL within 64 cycles of its RETRY. After a FLUSH the DRAM image
       must match, the check slices of line 1618 included.
     - 16,140
     - 0.94

Cycles and times are those of a Verilator build of the testbench at commit
0cf45b9, one run at a time, with flow runs sharing the machine. About 7,000
cycles of each run are the reset and the three barriers of the
configuration. The nineteen runs of the extra bench at commit 0cf45b9 took
10.7 s together, and the eight runs added with the reservation table and the
fills from their miss's row take 8.7 s more (commit 7556e28, the figures in
the table). The figures of ``lsb_writeback`` are those of the commit that adds
it.
``read_stream`` and ``stream_grant`` fail on this RTL (see Not covered), so
they run outside the extra bench, in ``make open-runs``, and their cycles are
those of the failing runs. ``reservation`` also passes with seeds 1 to 20.

The tag macro's write data is chosen ahead of the cache controller's
decision (``check_cache.sv``, ``tag_write_entry``), since the decision's cone
reaches back through the row owners to the fill and merge registers and made
the tag macro's write data the worst endpoints of run 59's placement. Built
with ``TAG_WRITE_CHECK``, the testbench checks in every cycle that writes a
line-state row to the tag macro that the row is the one the decision names.
The check reads the cache's signals by their hierarchical names, so it stays
out of the extra bench, which the sign-off command's mutant check builds on a
flattened netlist; ``make tag-write-check`` runs it on nine tests. On the
RTL that brought the change, those runs wrote 60,750 rows, 93 of
them by the controller, every one in its drain (``C_DRAINWB``); none of the
runs makes the controller write a row in ``C_LSB``, so that case of
``tag_write_entry`` rests on reading the controller and on the design's own
testbench, which passes. ``make tag-write-check-bad`` inverts the buffer's
own write-back row in a copy of the RTL and sees the check fail on
``flush``.

The bounds of ``read_stream``, ``readback_pulls``, ``slot_free`` and
``miss_sweep`` follow the design plan, Pending entries. A
fill slot puts its RD_FILL pair on fe_mrq 9 cycles after the controller takes
the request, and eight pairs take 16 cycles of fe_mrq, so 64 cycles from a
RETRY leave room for both. Eight slots of 132 cycles start a fill every 16.5
cycles, about 1,200 cycles for the 64 lines of ``read_stream``. A resident
partial write has its RD_OLD 7 cycles after its allocation, and its WR_DATA
about 10 cycles after the merge in cycle 10 of its OLD beat.

The runs printed these figures.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Seventeenth partial write, from its merge cycle m
     - ``fe_wr_ready`` high at m + 2, RD_OLD taken at m + 7
   * - 96 writes with every open place used, 32 outside the region with some
       bytes enabled
     - 127 cycles, one refused cycle after each of those writes that has a
       write behind it
   * - Closed entry, WR_DATA taken when offered
     - 9 cycles after the merge
   * - Second write taken in the merge cycle or up to 3 cycles after it
     - Waits for the closed entry (taken one cycle before, it merges)
   * - Full write over an UNCORRECTABLE partial entry, taken 4 to 1 cycles
       before the merge
     - Merges and fills the mask (count 2). Taken in the merge cycle or
       later, it follows the dropped entry (count 1 each).
   * - Merged writes waiting for their WR_DATA at once (``reuse``)
     - 17
   * - FLUSH, ``fe_wr_ready`` high after the WR_DATA pulls are released
     - 2,329 cycles later
   * - Full writes through resident lines in a shuffled order
     - 1,024 in 1,024 cycles, both passes

Every check was seen to fail on a scratch copy of the RTL with one fault,
on the RTL of commits 8463ffb and 20771ea, and the first nine faults also on
that of f8ad662. The copies were not kept. The seven faults after the first
ones are those of the RTL of aaa90ee, on which their runs were seen to fail at
seed 1, and the three after them those of the RTL of 9e34959, on which their
runs were seen to fail (``fill_fetch`` at seeds 1 and 36). The last fault is
that of the RTL of a42abc5, on which ``lsb_writeback`` was seen to fail.

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Fault
     - Run
     - First failure
   * - 17 open places in place of 16
     - ``open_full``
     - RD_OLD of the seventeenth partial write with 16 entries open
   * - Open place tested for full writes too
     - ``open_full``
     - 96 writes took 191 cycles
   * - Closed entries left out of the write compare
     - ``closed_entry``
     - RD_OLD while an earlier write of the codeword is inside the engine
   * - Closed entries left out of the HOST compare
     - ``closed_entry``
     - No HOST_READ_HAZARD report for the read after the merge
   * - Open place freed when WR_DATA is taken, not at the merge
     - ``reuse``
     - Only 16 merged writes waited for their WR_DATA
   * - Table of 31 entries
     - ``reuse``
     - 32 writes inside the engine at most
   * - Residency grant does not mark the slice dirty
     - ``uncorrectable``
     - The FLUSH wrote no check slice of the dropped codeword
   * - UNCORRECTABLE old data not dropped
     - ``uncorrectable``
     - WR_DATA mask 00000000, expected ffffffff
   * - FLUSH drain without waiting for the write path (``drain_ready``
       in ``check_cache`` and ``drain_done`` at the top)
     - ``flush``, ``flush_resident``
     - ``fe_wr_ready`` rose with 8 writes inside the engine, and a WR_CHECK
       of the line left while the partial write was inside the engine
   * - An entry left out of the HOST compare in its release cycle
     - ``hazard_release``
     - No HOST_READ_HAZARD for the beat in the cycle of the WR_DATA (k = 0)
   * - Write in the merge stage left out of the HOST compare
     - ``open_full``
     - No HOST_READ_HAZARD for the read of the waiting write's codeword
   * - Drop decided without the write that merges in the cycle
     - ``uncorrectable``
     - A full write that merged before the old data was dropped
   * - A recent grant not counted as held in the victim choice
     - ``grant_evict``
     - The granted way was evicted, and the partial write's old data was
       decoded against another line's slice and dropped
   * - A grant evaluated before a slice write's allocation of its way
     - ``grant_clean``
     - WR_DATA mask ffffffff, expected 00000000, a WRITE_DROPPED report and
       a later read UNCORRECTABLE, for the partial write taken in the cycle
       after a full write (3 of 14 cases)
   * - A merged slice written into the row that a slow-path slice write
       opened in the same cycle
     - ``slice_place``, ``slice_place_mix``
     - A WR_CHECK slice that encodes none of its codeword's versions (seeds 1
       to 12 of ``slice_place_mix`` fail except 8)
   * - A fast slice write makes the next one, to the other line of its set,
       stale
     - ``set_pairs``
     - 1,024 full writes took 1,086 cycles with 62 refused
   * - Lookups in every cycle keep the controller off the tag macro
     - ``read_stream``
     - No RD_FILL for the first eight misses, no fill in 4,000 cycles, and
       the RD_OLD of the partial write 908 cycles after its take
   * - Read-back of a merged entry waits for a cycle without a pull
     - ``readback_pulls``
     - WR_DATA 392 cycles after the OLD beat beside 500 full writes, 1,392
       beside 1,500
   * - A HOST fill's slot kept as its line's reservation
     - ``slot_free``
     - No RD_FILL of the ninth line for any k
   * - A miss in the cycle in which the controller creates a slot
     - ``miss_sweep``
     - No RD_FILL for the read at d = +3, a fill at the other 26 offsets
   * - A residency request taken again in every idle cycle while every slot
       is taken, ahead of the fetches of the fills that hold them
     - ``fill_fetch``
     - No RD_FILL within 64 cycles for 8 of 8 misses, the partial write's
       RD_OLD 3,167 cycles after its take, and with seed 36 a mix that took
       no fill and did not end within 3,000 cycles
   * - A reservation kept in its fill slot while the eight places are in use
     - ``reservation_spill``
     - No RD_FILL of C within 24 cycles of its RETRY, with no fill in flight
   * - Fills of HOST misses waiting for a line-state fetch under a HOST beat
       in every cycle
     - ``stream_fills``
     - No RD_FILL within 64 cycles for 6 of 8 misses, none at all for the
       last six during the stream
   * - A line-state write-back in the cycle after the controller takes a
       fill writes the other buffer entry's row to the tag macro
     - ``lsb_writeback``
     - A WR_CHECK of line 1362 (set 82), which was never written, and after
       the FLUSH 8 codewords of line 1618 whose check slices in DRAM do not
       encode their data

``lsb_writeback`` reaches its fault only with the cycles as given. On the
RTL of a42abc5 the run passes with the gap anywhere else from cycle 8 to 20
or with no gap, with the miss outside cycles 6 and 7, or with the full write
outside cycles 4 to 7. Its own checks see a take in another cycle and the two
fills in the other order, but not every change in the engine's timing, so a
later RTL can pass the run without reaching the case.

The ``reservation`` run was also seen to fail on scratch copies of the RTL
of dd2799a, not kept, with each of three faults in ``check_cache``. With no
release of a reservation by its lookup, so that only the 512 cycles end it,
line A still hit after the full writes to F and G (seeds 1 to 20). With the
victim taken only from the least recently used way, line C still hit after
the full write to D (seeds 1 to 20). With no fill started by a HOST miss, the
first reads' RETRY was followed by no FILL beats (seeds 1 to 3, with the run
of commit 1f988b4).

With only the top-level ``drain_done`` term removed, the ``flush`` run still
passes, because the cache starts its drain only when the write path is idle,
so that term repeats a condition that the cache already holds.

A first form of ``outside_partial`` expected no refused cycle at all and
failed on the RTL of f8ad662 and 8463ffb (96 writes in 127 cycles). The
design plan, under Write path, allows the one cycle, so the run now holds the
design to it. The interface specification, under Writes, still says that the
open place is tested for every write, which the plan narrows to writes whose
byte enables are not all set.

The sign-off run ``signoff run signoff/fellfield_ecc.toml --only
lock,design,bench,coverage,mutants -j 3`` at commit 2ffdee7 passed with these
figures. The revision testbench raises coverage and catches two mutants that
the design's own testbench misses. The same run with ``-j 4`` at commits
51d9f62 and 48064a3, which give the write path's queues a registered head and
copy five select registers of the write path and the check-line cache for
timing, passed with the same figures (at 48064a3, 1,904 of 1,916 lines); both
draw the ``cand_victim_way`` survivor as 23 instead of 22, and the bench
figures, the ``make rates`` figures and the cycles of the failing
``read_stream`` run are unchanged there. The change that chooses the tag
macro's write data ahead of the cache controller's decision passed it with
99.38% of lines (1,913 of 1,925), 98.80% of branches (824 of 834), 29 of 30
mutants and 19 of 20, the same survivors, and the same bench figures.

At commit 7556e28, with the reservation places by line, the fills from their
miss's row and the controller's turns, the same run with ``-j 7`` passed with
99.49% of lines (1,944 of 1,954), 98.93% of branches (829 of 838), 29 of 30
mutants over all modules and 19 of 20 in control logic. The survivors are
``cand_victim_way`` (drawn as 24) and 90, both in the table below. The
bench figures are those above except the random-write interval of
``+test=write``, 3.98 cycles against 3.96, and the interval of partial
writes with slices missing in ``+test=workload``, 12.30 cycles against
12.24, which the controller's new turns move. The draws of the same run at
376bb74 and 97bae91 left survivors in single places of the reservation table (a place
never held, never ending by time, ended by the lookup of another codeword
or set, or given the slice of the other way) and one in the slice write's
idle turn (``turn <= OP_RQ`` with a bit inverted). ``reservation_sweep``,
``reservation_order`` and ``reservation_release`` were written for the
first four and were seen to fail on copies of the RTL with each of them
applied to two lines each. The turn mutant was not drawn at 7556e28. It
changes only which of the waiting operations the controller takes first
after the slice write's idle turn, and no run was written for it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Both testbenches
     - ``fellfield_ecc_tb`` alone
   * - Lines
     - 99.37% (1,889 of 1,901)
     - 99.1%
   * - Branches
     - 98.79% (815 of 825)
     - 97.9%
   * - Mutants, all modules
     - 29 of 30
     - 28 of 30
   * - Mutants, control logic
     - 19 of 20
     - 18 of 20

The run at commit c4bafa7 left two more survivors, both in the write path
and each acting on one place of the table: 27, ``new_closed`` stuck at 0
where place 10 is allocated (a full write's entry opens as an open one), and
93, ``w2_valid`` stuck at 1 in the merge of place 20 (an empty merge stage
whose registers still match place 20 merges into it in every cycle). The
``entry_sweep`` run was written for them. Applied by hand to those places in
a copy of the RTL, they failed it with a WR_DATA that ended 2 writes of a
codeword whose first write was closed from the start, and one that ended 173
writes of an entry that held one, and the sign-off run then counted both as
caught by ``entry_sweep``. Three survivors remain, all in the check-line
cache, and the specification gives no test that tells them apart.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Survivor
     - Reason
   * - 22, ``cand_victim_way``: bit 1 of a fill slot's held-way mask stuck
       at 1
     - The survivor of ``check_cache.sv`` line 698 on 8f5413a, drawn again.
       A slice write that misses on a set whose way 0 a fill slot holds loses
       the fast path, and the controller then takes way 1. The specification
       leaves the cycle of the WR_DATA free.
   * - 28, ``check_cache.sv`` line 1710, the value that ``slot_slice`` holds
       in reset inverted
     - Caught. Drawn as 29 (line 1858) on dd2799a, it fails the
       ``reservation`` run and is not equivalent (see below).
   * - 90, ``check_cache.sv`` line 1601, a line-state capture left out of
       ``line_state_dirty``
     - The buffer takes a set from the tag macro only into a clean place,
       since the controller writes a dirty place back first and a fetch
       ahead skips one, so the flag stays 0 as before. Applied by hand to a
       copy of the RTL of 8463ffb, the mutant passes every run of this
       testbench, and the ``+trace`` lines (requests taken and writes
       refused, by cycle) are the same as without it. Argued, not proved.

The check on dd2799a drew 22, 29 (the ``slot_slice`` mutant, line 1858) and 90
(line 1749) as survivors again, and a new one in control logic, 98, in which
``reserved_valid[r] & s4_valid & s4_host & s4_hit[reserved_way[r]]`` is stuck
at 1 in ``reserve_release`` (``check_cache.sv`` line 667), so that any beat in
the lookup stage whose set and slice match a reservation ends it, valid or
not, HOST or not, hit or not. The sign-off check applies it to reservation
place 3 alone, which is why the ``reservation`` run fills eight sets at once.
Applied by hand to a copy of the RTL, at place 3 alone and at every place,
mutant 98 fails that run on seeds 1 to 20. At seed 1 the first failure is
"sets 180 to 187 (hits on B), ... the read of 000405b2 got RETRY", a read of A
issued again after hits on B of the same slice. Mutant 29 inverts the enable
with which fill slot 5 takes its slice from the lookup, so the slot takes the
slice of whatever beat passes the lookup stage and usually hands a wrong slice
to the reservation of its line. The line's own read then leaves the reservation in
place, and a read of another codeword of the line can end it, both of which
the run sees. The sign-off run ``signoff run signoff/fellfield_ecc.toml --only
mutants -j 2`` at commit acaa0e1 counts 98 and 29 as caught by
``reservation``, and catches 29 of 30 mutants over all modules and 19 of 20 in
control logic. Survivors 22 and 90 remain, for the reasons in the table.

The counterexample notes of the revised protocol models,
``model_hazard_in_release_cycle`` and ``model_flush_before_merge``, are the
runs ``hazard_release`` and ``flush_resident``. The three earlier notes are
the ``model`` run of ``fellfield_ecc_tb``.

The half rate of streams that change line within a check row (review R7) is
not measured here.

Review findings and model cases
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Finding
     - Run and sequence
   * - Review 1, tag macro oversubscribed by writes
     - ``workload``, full-write stream and mixed stream at one codeword per
       cycle, ``write``, random-write rate
   * - Review 2, fills starved by read traffic
     - ``cache``, read stream over dirty victims, every read completes
   * - Review 3, RETRY livelock
     - ``cache``, five lines of one set, two pinned lines and a third
   * - Review 4, entries and partial-write rate
     - ``workload``, partial writes with and without slice misses
   * - Review 5, write merged after the old data
     - ``hazard``, second write in each cycle around the merge and the
       write-out, then a read-back
   * - Review 7, dirty slices lost in a reset
     - ``reset_mc``, FLUSH, reset, read-back of every written codeword
   * - Review 8, transfers taken during reset
     - ``reset_mc`` and ``reset_random``, beats and pulls during reset and
       walk, access in the first cycle
   * - Review 9, partial write onto an UNCORRECTABLE codeword
     - ``hazard``, drop with all-ones pull mask, WRITE_DROPPED, later read
       still UNCORRECTABLE
   * - Review 10, region change relabels lines
     - ``config``, region barrier with dirty lines, fills and entries in
       flight, image check under the old mapping
   * - Review 12, handshake across a reset of one side
     - ``reset_report``, each reset alone in each cycle of a transfer
   * - Second review 1, end of a write
     - Every run, through the count rule of the front end
   * - Second review 2, fill over newer slices
     - ``cache``, full writes around the FILL beats, ``hazard``
   * - Second review 3, write overtaking a closed entry
     - ``hazard``, closed entry holding later writes
   * - Second review 4, write during a host read
     - ``hazard``, writes 1 to 6 cycles after a read's beat
   * - Second review 5, merge with no free row
     - ``write``, pulls held until the pool fills
   * - Second review 6, full write dropped with its entry
     - ``hazard``, full write into a partial entry over an uncorrectable
       codeword
   * - P1, report lost after a ck_mc reset
     - ``reset_report``, ck_mc reset in each cycle of a transfer and a new
       report after the walk
   * - P2, waiting write taken and held
     - ``hazard``, closed entry holding later writes
   * - P3 and ``model_full_then_partial``
     - ``model``, and ``hazard``, full then partial write
   * - P4 and ``model_pin_before_residency``
     - ``model``
   * - P5 and ``model_fill_meets_slice_write``
     - ``model``, a full write in each cycle from 4 before to 6 after the
       first FILL beat of a partial write's fill, and ``cache``, the same
       around a read's fill from 6 before to 3 after
   * - P6, slice write with no victim
     - ``cache``, a full write to a set whose ways are held by two entries
       gives one WR_CHECK that writes only its slice, and its WR_DATA is taken
       while the entries are still open
   * - P7, RD_OLD between the RD_FILL of a fill
     - Every run, by the memory request check
   * - P8, held report replaced
     - ``hazard``, hazard reads and dropped entries in consecutive cycles,
       each replaced report counted in REPORTS_LOST
   * - P9 and ``model_hazard_in_release_cycle``
     - ``revision_tb`` run ``hazard_release``
   * - P10 and ``model_flush_before_merge``
     - ``revision_tb`` run ``flush_resident``
   * - Revision review R1, merge-stage write in the compares
     - ``revision_tb`` run ``open_full``, consecutive writes with one open
       place left
   * - Revision review R2, grant against an eviction
     - ``revision_tb`` run ``grant_evict``
   * - Revision review R3, HOST read of a waiting write
     - ``revision_tb`` run ``open_full``, the seventeenth partial write
   * - Revision review R4, full write in the merge cycle of an
       UNCORRECTABLE codeword
     - ``revision_tb`` run ``uncorrectable``, a full write from 4 before to
       4 after the merge
   * - Revision review R5, FLUSH against resident slice writes
     - ``revision_tb`` runs ``flush_resident`` and ``flush``
   * - Revision review R6, open-place test and full writes
     - ``revision_tb`` runs ``open_full`` and ``outside_partial``

Mutants
-------

The sign-off mutant check draws its mutants from the RTL as it stands. On the
RTL of commit fe0ce20 it caught 28 of 30 mutants over all modules and 19 of
20 in control logic. On the RTL of commit c16a28b, with the cache and
write-path handshakes registered, it drew a new set with six survivors, and
after the checks below it catches 28 of 30 over all modules and 18 of 20 in
control logic (it caught 26 and 18 before them). The write-path and cache
timing changes of 16115f1 moved lines and drew one new survivor. On commit
7650092 the check catches 28 of 30 over all modules and 17 of 20 in control
logic. The RTL of commit 8f5413a is that of 7650092, and with the fill-tag
trials of the ``cache`` run the check catches 28 of 30 over all modules and
18 of 20 in control logic. On the RTL of the third timing round (eb21088) it
again catches 28 of 30 and 18 of 20, and the same four mutants survive, at
lines 1587, 1483 and 975 of ``check_cache.sv`` and in ``cand_victim_way``.
With the throughput stream, the write streams and the entry spans of the
``workload`` run (commit 63201de, same RTL) it still catches 28 of 30 and 18
of 20, with the same four survivors, and the coverage check gives 99.4% of
lines and 98.8% of branches.
They were applied by hand only to the RTL of 8f5413a.

The checks for the survivors of c16a28b and 7650092 were seen to fail with
their mutant applied by hand to a copy of the RTL, and the sign-off check then
counted those mutants as caught. Line numbers are those of the commit in which
the mutant was drawn.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Mutant
     - Check that catches it
   * - ``check_cache.sv`` line 702 (fe0ce20), ``drain_ready`` inverted
       towards ``ctl_lru_touch``
     - ``cache``, a slice write makes its line the most recently used, so the
       next fill on the set must evict the other line
   * - ``check_cache.sv`` line 1002 (fe0ce20), ``ctl_state == C_IDLE`` stuck
       at 0 towards ``pin_set``
     - ``workload``, the full-write stream must keep one write per cycle
   * - ``write_path.sv`` line 230 (fe0ce20), ``entry_count >= 254``
       inverted
     - ``write``, count-255 sequence. On the current RTL the same term
       (line 247) lowers ``fe_wr_ready`` after every merge below count 254,
       and only 126 of the first 250 writes are taken in 250 cycles.
   * - ``write_path.sv`` line 111 (c16a28b), the term of the REGION_BASE
       comparison tree that joins bits 16 and 17 to bits 18 and 19, stuck
       at 0
     - ``config``, region bounds probed in every bit. A write just below
       REGION_BASE that differs from it first in bit 16 or 17 is taken as
       inside the region and gets an RD_OLD.
   * - ``check_cache.sv`` line 630 (c16a28b), ``merge_set[1]`` stuck at 1 in
       the merge row match
     - ``cache``, merge-row trials. The second slice write goes into the
       first write's row, and reads of those codewords return UNCORRECTABLE
       where CLEAN is due.
   * - ``fellfield_ecc.sv`` line 299 (7650092), ``rd1_kind == KIND_FILL``
       stuck at 1 towards ``u_cache.fb_valid``
     - ``cache``, fill-tag trials. Every read beat then reaches the cache as
       a fill beat, and one whose front-end tag equals the tag of an RD_FILL
       in flight is taken for that fill. Two PLAIN beats with both tags of a
       fill install their own data as the check line, and the retried read
       returns UNCORRECTABLE where CLEAN is due. A HOST beat with the first
       tag one cycle ahead of the first FILL beat makes the cache discard the
       fill, and the retried read gets RETRY until the retry limit.

Four survivors remain on 8f5413a. One is equivalent and three change only
the cycle of a request, which the specification leaves free. Each was also
applied by hand to a copy of the RTL, and all eleven runs pass with it. The
cycles given are those of the first request at the ports that differs.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Survivor
     - Reason
   * - ``check_cache.sv`` line 1573, the value that ``slot_slice`` holds in
       reset inverted
     - Equivalent, argued from the code and not proved. A slot's slice is
       read only while the slot is busy and is written in the edge at which
       the slot leaves the free state, and the testbench traces of all eleven
       runs are the same with and without the mutant.
   * - ``check_cache.sv`` line 698, bit 1 of the held-way mask of the
       waiting slice write's candidate stuck at 1 where fill slot 7 holds the
       set (``cand_victim_way``)
     - A slice write that misses on a set whose way 0 is held by slot 7
       loses the fast path, and the controller then takes way 1 as the fast
       path would. Only the ``cache`` run changes, where a WR_DATA leaves 5
       cycles later.
   * - ``check_cache.sv`` line 1469, ``fill_install &&
       fill_line_state_hit`` stuck at 0 towards ``line_state_dirty``
     - The buffered line state stays dirty after a fill has written the same
       row to the tag macro, so the identical row is written again later and
       can delay other tag accesses. A WR_CHECK or RD_FILL pair leaves 1 to 34
       cycles later in the ``cache``, ``decode`` and ``reset_random`` runs.
   * - ``check_cache.sv`` line 966, the compare of ``cq_tag[3:1]`` with
       ``evq_line_index`` inverted towards ``ctl_lru_touch``
     - A residency grant then waits on the RD_FILL of another line instead of
       its own, and the top's fill lock keeps the RD_OLD behind the RD_FILL
       pair of its own line either way. An RD_OLD leaves 3 to 63 cycles later
       in the ``cache``, ``write``, ``random``, ``reset_mc`` and
       ``reset_random`` runs.

The ``slot_slice`` mutant as drawn on dd2799a is not equivalent, and the
``reservation`` run catches it (see Revised write path).

Not covered
-----------

Review findings 6 and 11 concern the floorplan and the cell count and are
not testbench matters. A breach of front-end rules 2, 3, 5 and 6 has an
undefined result and is not provoked. Breaches of rules 1 and 4 are provoked
in the HOST_READ_HAZARD and RESPONSE_LOST cases. The data and status of a hazard read are not checked, because they are
undefined. A write taken within 3 cycles of an OLD beat's cycle 10 may fall on
either side of the merge, so only the DRAM result is checked there. After a
ck_mc reset without a FLUSH, codewords written since the last drain are not
checked until they are rewritten. No run uses more than 4 errors in a live codeword or exercises the
seven-error miscorrections other than through the vectors. The REPORTS_LOST
count is not driven to its limit of 65,535. Scan, the four-state reset
simulation and gate-level runs are outside this testbench.

The throughput window reads and writes only resident lines, so it has no
RETRY and no fill, and the full-write streams alone are measured without a
pass or fail. Mixed streams with writes in a scattered line order were
measured only in scratch copies of the testbench. The split of an entry's cycles inside the engine (residency, slice
queue, slice-write stage) comes from probes that are not part of the
testbench, on seed 1 only.

``read_stream`` and ``stream_grant`` fail on this RTL, and
``tag_macro_progress`` in ``signoff/pending`` holds their figures. A HOST
beat in every cycle to sets outside the line-state buffer takes the
single-port tag macro in every cycle, so a residency request or slice write
whose set is not in the buffer waits for a cycle that the lookups leave free.
The RD_OLD of a partial write amid hits came 34 cycles after its take in
``read_stream`` and 56 in ``stream_grant``, against 32. Fills of HOST misses
no longer wait: every miss of both streams had its RD_FILL within 64 cycles of
its RETRY. In ``stream_grant`` the testbench returns the OLD beat ahead of the
queued hits, so the hits are not one a cycle throughout, and the run does not
show the wait for the whole stream.

No run tests the end of a reservation at a barrier or FLUSH, or that a fill
started by a residency request reserves no line. ``reservation_expiry`` checks
that a reservation holds for 512 cycles after the second FILL beat and has
ended 772 cycles after it, so an end anywhere between the two passes. The
phase of the 256-cycle count is not seen at the pins, so the spread of
installs over it is random, not measured. ``reservation_sweep`` and
``reservation_order`` put every one of the 512 lines through a victim choice
while it is reserved and after its reservation has ended by time, so that a
fault in one line's place is seen whichever line it is. They show an eviction
by the hits of the two other lines of a 2-way set, and do not read the
evicted line, whose miss would start new fills. ``reservation_release``
does the same for the end by lookup, and reads A and B only at the end of
each round, so a line kept by mistake could be evicted by the refill of
another line's RETRY before its read. Verilator keeps one copy of a waiting
task's string locals for all its calls, so the failure lines of
``reservation`` and ``reservation_expiry``, whose cases run in parallel, can
name the wrong set. ``fill_fetch`` fails on the RTL before
its mend through its bounds, not through a lasting stop: in this testbench
the engine recovers when the reads are issued again, and the mix hangs only
with seeds 36 and 68 of 1 to 100.

``grant_clean`` catches the form of the grant fault in which a full write is
taken in the cycle before the partial write. The form in which a second slice
write of the same line hides the allocation was not provoked on its own.
``slice_place`` and ``slice_place_mix`` need a merged slice and a slow-path
slice write to meet in one cycle, so an engine with other internal timing may
pass them without being free of the fault. ``readback_pulls`` does not check
refused write cycles.

``write_rate_tb`` judges a WR_CHECK beat against the codeword's newest
version, so a WR_CHECK pulled after a newer WR_DATA of the same codeword was
taken in the same cycle can fail a correct write-back. Its own tests do not
make that case.
