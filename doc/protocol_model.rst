Protocol models
===============

The write path and the check-line cache share state that requests reach from
three sides: host writes on ``fe_wr``, the engine's own memory requests on
``fe_mrq`` with their pulls, and read beats on DFI. Two Murphi models check the
rules that keep this state consistent. They are checked with Rumur, which
generates a C verifier for each model.

``model/murphi/messages.m`` has one step per message. The engine handles a host
write, a memory request or a read beat as one action, and the front end keeps
its rules and serves its queue in any order that they allow. A message that the
receiving state does not expect fails an assertion.

``model/murphi/pipeline.m`` has one step per ck_mc cycle. The read pipeline has
its ten stages, with the HOST compare in cycle 1, the lookup in cycle 2, the
RETRY decision in cycle 3 and the old-data merge in cycle 10. Around it are the
pending table with its open places, the rows, the line state with valid and
dirty slices, the fill in flight, the encoder, the write-out queue and the
pull. Each cycle the front end chooses a host write, a read beat, a pull, the
request it accepts and a host read. Between two cycles the cache may evict the
line.

An entry is open from its allocation until its old data merges. It is then
closed, and its open place is free from the next cycle. An entry of a full
write is closed from the start. A closed entry stays in the write compares
until its WR_DATA is taken and is released in the cycle after. The residency
grant pins the line and marks the slice dirty, so the slice write of a
resident entry changes only the check value.

Size
----

Every model runs at the smallest size at which requests collide.

.. list-table::
   :header-rows: 1

   * - model
     - codewords and lines
     - other sizes
   * - messages, set
     - one codeword in each of two lines, one set of one way
     - 2 entries, 2 open places, 3 rows, count limit 2, victim buffer 1,
       cache request queue 2, front-end queue 2, DFI queue 1
   * - messages, line
     - two codewords in one line, one set of one way
     - as above
   * - messages, set and line, one place
     - as above
     - 1 open place
   * - pipeline
     - slices 3 and 4 of one line, which come in different fill beats
     - 2 entries, 1 open place, 3 rows, count limit 2, one encoder stage,
       front-end queue 3
   * - pipeline, two places
     - as above
     - 2 open places
   * - pipeline, breach
     - as above
     - 1 open place, 2 host writes, host reads that break front-end rule 1

A codeword has at most one entry in the write compares, so two codewords
find no free entry only in the release cycle of an entry. With one open place
a second partial write is held back while a closed entry and an open entry
coexist. With two open places, two open entries meet. The front end can
always leave a write for a later cycle, so every run at one place is also a
run at two, and the one-place models add only the deadlock check at that
size.

A codeword has two byte groups, each holding 0 or 1. A write inverts every
group that it enables, so stale data always differs from the latest write. A
check slice is represented by the data that it encodes, and a codeword whose
data and slice differ is an error wherever it is decoded. One start state gives
codeword 0 more errors than the code corrects.

The front end has a budget of 3 host writes (2 in the breach model), 2 host
reads (1 in the pipeline) and one FLUSH (message model only). With the budget
every run must end with the engine idle, so a deadlock is any other state in
which nothing can move. The message model is
generated with ``--deadlock-detection stuck`` and the pipeline with
``stuttering``, since an idle cycle there returns to the same state.

Properties
----------

.. list-table::
   :header-rows: 1

   * - property
     - checked as
   * - ownership
     - every used row is held by exactly one entry, queued WR_DATA or pull;
       no more open entries than open places; one open entry per codeword; no
       open and closed entry for one codeword; the victim buffer is busy
       exactly while its WR_CHECK is queued
   * - data
     - a codeword with no write inside the engine or the front end has valid
       data and slice in memory (slice from the line, the victim buffer or
       memory, in that order) and holds the latest ended write, or is still
       UNCORRECTABLE after a dropped write; a host read that hits returns the
       latest ended write; a resident slice write finds its slice valid (in
       the pipeline) and dirty; a write-back of the slice of a codeword whose
       last write was dropped writes the value that memory already holds
   * - order
     - every OLD and HOST beat decodes against the slice of the data it
       carries; each WR_DATA ends no more writes than were accepted; a HOST
       beat is flagged in cycle 1 exactly when a write to its codeword was
       inside the engine in its cycle 0 (breach model)
   * - resources
     - one store write per cycle, one encoder input per cycle
   * - progress
     - no deadlock, as above
   * - reach
     - every cover statement is hit (drops, full mask over an uncorrectable
       codeword, same-cycle merge, count limit, fill keeping a newer slice,
       evictions, waits for a victim, reservations cleared, an open entry
       beside a closed one, a write taking an entry in the release cycle of
       its codeword's entry, a dropped codeword's slice written back, a
       closed entry flagging a host read)

Rules found by the models
-------------------------

Each of these was a counterexample to the rules as the models first had them.
The model rule is the one the models check. The RTL keeps each rule in the
form given in the last column, and each case has a written test in
``tests/cases``. F5 comes from the dirty mark at the grant, which the RTL of
release 1.2 does not have yet. The last column of F4 and F5 gives the rule as
that RTL keeps it.

.. list-table::
   :header-rows: 1

   * - case
     - failure
     - model rule
     - as built
     - test
   * - full write, then partial write to one codeword (F1)
     - RD_OLD reached ``fe_mrq`` before the full write's WR_DATA, so the old
       data predated the slice already in the cache
     - every write holds an entry until its WR_DATA is taken, closed from
       the start for a full write, and a later write to the codeword waits
       for that
     - as the model rule
     - ``tests/cases/model_full_then_partial.txt``, run by ``test=model``
   * - partial writes to a set whose ways are pinned (F2)
     - the oldest entry waited for a victim while newer entries queued behind
       it pinned the ways, a deadlock
     - an entry pins its line from its residency grant until two cycles
       after its WR_DATA is taken (in the message model until its WR_DATA is
       taken)
     - an entry pins its line from the cycle after ``rq_done`` until its
       WR_DATA is taken, and full writes pin nothing
     - ``tests/cases/model_pin_before_residency.txt``, run by ``test=model``
   * - fill beat and slice write on one slice in one cycle (F3)
     - the fill installed the old slice over the full write's new one
     - the slice write wins, the fill skips that slice, and the slice stays
       dirty
     - the cache takes the fill beat and the slice write in different
       cycles, so a slice written first is kept and one written later
       replaces the filled value
     - ``tests/cases/model_fill_meets_slice_write.txt``, run as the fill
       sweep of ``test=cache`` (offsets from -6 to +3)
   * - host read whose beat arrives in the cycle in which the WR_DATA of its
       codeword is taken (F4)
     - the compare of the registered descriptor in cycle 1 missed the entry,
       which had left the compares with its WR_DATA, so the breach of
       front-end rule 1 raised no HOST_READ_HAZARD
     - the HOST compare in cycle 1 matches every entry in the table, one in
       its release cycle included
     - the registered descriptor is compared with every live entry, and an
       entry is live until its release
     - ``tests/cases/model_hazard_in_release_cycle.txt``, run as
       ``test=hazard_release`` of ``revision_tb``
   * - FLUSH taken while a granted partial write waits for its old data (F5)
     - the drain wrote the line back and cleaned it between the grant's
       dirty mark and the resident slice write, which sets no dirty bit, so
       the invalidation at the end of the drain lost the merged slice
     - the drain writes back no line that an entry pins
     - the drain starts only when the write path is idle, which is stronger
     - ``tests/cases/model_flush_before_merge.txt``, run as
       ``test=flush_resident`` of ``revision_tb``

Rules decided for the models
----------------------------

The following were left open by the plan and are fixed here. Where the RTL
keeps a rule in another form, the form as built is given after it, and only
the testbench checks that form.

- A host-miss fill that finds no victim is held in one fill slot per set.
  While it is held, a partial write that would open a new entry on that set is
  not accepted. A miss on another line of the set then starts no fill. As
  built, the write is taken and gets its entry, and its residency request,
  with every later one, waits until the fill has its victim.
- A reservation records the codeword whose miss started the fill and is cleared
  by a HOST lookup of that codeword or by the 512-cycle limit.
- During a drain a HOST miss returns RETRY and starts no fill. The final
  invalidation also removes reserved lines.
- A full write whose line is absent takes a victim as a fill does, and waits
  when there is none. As built, a slice write whose line is absent and whose
  set has no victim does not wait. It is written around the cache as a
  WR_CHECK of that slice alone.
- Full writes pin nothing. The pipeline holds the pin for the two cycles
  after the WR_DATA, and a run with the pin ending at the WR_DATA also passed
  (pipeline of commit f39abf9, 5,523,930 states, 199 s), so those cycles
  protect nothing that the model reads.
- The cache issues its WR_CHECK and RD_FILL requests in the order it makes
  them, so a fill of a line follows the write-back of that line. As built,
  the two RD_FILL of a fill also leave ``fe_mrq`` back to back.
- A pull reads its row in the cycle after ``fe_wdp_valid`` and the row is freed
  after that read. The pull has the store read port. A merged row's read-back
  waits for a cycle without a pull.
- Read-back data has the encoder input. ``fe_wr_ready`` is low for a full
  in-region write in a cycle in which read-back data enters the encoder, so
  that a stream of full writes cannot starve the entries. As built, a full
  write or a write outside the region waits in that cycle, and
  ``fe_wr_ready``, decoded from registers only, is low in the cycle after any write
  that may wait.
- WR_DATA enters the write-out queue no earlier than the cycle in which its
  slice is written to the line state.
- A full write needs a free entry and row but no open place. The plan tests
  the open place for every write only to lower ``fe_wr_ready``, and the
  models take a write only in a cycle in which it can move on.
- A grant made while the line's fill is in flight marks the slice dirty
  before it is valid, and the FILL beat then installs it.
- A closed entry leaves the write compares when its WR_DATA is taken, so a
  write in the entry's release cycle may take the other entry. The entry
  stays in the HOST compare until its release (F4).
- The line-state hint is not modelled. It only moves a line state between
  the tag macro and the line-state buffer, and the models keep one table of
  line state, so no property reads where the state is held.
- In the pipeline the cache may evict the line between two cycles when it is
  neither filling nor pinned, and its dirty slices reach memory at once.
- A host read in the breach model may be issued while a write to its
  codeword is inside the engine. When its beat is flagged, or when the write
  ended before the beat's cycle 0 so that the engine cannot see the breach,
  the data is undefined and only the flag is checked.
- A lookup in cycle 2 sees every line-state write made up to the end of
  cycle 1. An OLD beat right behind the second fill beat therefore hits.

Results
-------

Rumur 2025.02.02, four threads, the verifiers compiled with
``cc -O2 -mcx16 -pthread``, one run of ``model/murphi/run.sh`` at commit
f39abf9. The time is the verifier's, and the wall time includes generation and
compilation.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time (s)
     - wall (s)
     - result
   * - messages, set
     - 3,191,357
     - 9,123,442
     - 20
     - 28
     - no error
   * - messages, line
     - 2,927,802
     - 8,625,750
     - 19
     - 28
     - no error
   * - messages, set, one place
     - 2,984,937
     - 8,577,560
     - 19
     - 28
     - no error
   * - messages, line, one place
     - 2,003,738
     - 5,919,106
     - 12
     - 19
     - no error
   * - pipeline
     - 5,046,900
     - 15,306,777
     - 177
     - 184
     - no error
   * - pipeline, two places
     - 6,606,822
     - 19,201,441
     - 228
     - 234
     - no error
   * - pipeline, breach
     - 1,115,635
     - 2,606,368
     - 34
     - 38
     - no error

The script took 559 s. The pipeline at two places leaves less than a quarter
of the 300 s limit, so a heavily loaded machine can make it time out. Before
the revision the pipeline had 1,673,679 states (56 s), and the message models
3,131,994 (set, 16 s) and 3,171,185 (line, 17 s), in a run of the same script
at commit 27e4756.

Each rule below was removed from the models of that run, one at a time, and
each run failed.

.. list-table::
   :header-rows: 1

   * - rule removed
     - model
     - failure
   * - the HOST compare sees an entry in its release cycle (F4)
     - pipeline, breach
     - HOST beat of a codeword with a write inside not flagged
   * - the drain writes back no pinned line (F5)
     - messages, set
     - resident slice write finds its slice not dirty, and without that
       assertion an ended codeword with a stale slice
   * - the grant's dirty mark, and the assertion on the resident slice
       write
     - pipeline
     - ended codeword with a stale slice after an eviction
   * - eviction skips a pinned line
     - pipeline
     - OLD beat misses its check slice
   * - a fill installs only slices that are not valid
     - pipeline
     - ended codeword with a stale slice

What the models leave out
-------------------------

- Three codewords in two lines, which would join same-line slices and
  evictions in one run, passed 90 million states without finishing in five
  minutes. The two message sizes check these apart. With two codewords the
  table runs out of entries only in a release cycle, so a table full of
  closed entries that holds back writes to other codewords is not checked.
- The breach model has two host writes. With three it passed 8.9 million
  states without finishing in five minutes. The cover of a pull that holds
  back a read-back is not hit with two writes and is left out of it.
- Two ways, LRU and the 512-cycle timing. Victims are chosen freely among the
  ways that may be evicted, and a reservation can lapse at any step.
- Read progress. The models find deadlocks but not a retried read that misses
  forever because its reservation lapsed each time.
- Region and check-base barriers, which are checked only as FLUSH, marked-die
  changes, PLAIN and out-of-region accesses, resets and safety reports beyond
  the drop.
- In the pipeline, reservations, the drain, the WR_CHECK of a write-back and
  the write-around of a slice write, as well as the macro ports and slots of
  the check and tag macros. The line state is one table written at the end of
  a cycle, without the line-state buffer or the hint that fills it.
- The stalls of ``fe_wr_ready``, which is low for a cycle after any write
  that may wait. The models take a write only in a cycle in which it can move
  on, so they check the table updates but not the lost cycles.
- Bit-level data, the decoder's error patterns and byte masks finer than two
  groups. The count limit is 2 instead of 255.
- The forms in which the RTL keeps F2, F4, F5, the held fill slot and the
  write-around of a slice write. The models were not rerun on them.
- Host reads that break front-end rule 1 in the message model, where the
  engine has no cycle in which to compare them.

Running
-------

``make model`` runs ``model/murphi/run.sh build/model``, outside CI. The script
needs the Debian package ``rumur`` and a C compiler. Its first argument is the
build folder and its optional second argument the folder of the model
sources. It generates and compiles each model, runs it for at most 300 s and
exits non-zero on any error, deadlock, cover that is not hit or time-out. The
other sizes are made from ``messages.m`` and ``pipeline.m`` by the script,
which drops the covers that a size cannot hit (those named ``set:``,
``one place:``, ``two places:`` and ``breach:``). Logs with any
counterexample trace are left in the build folder.
