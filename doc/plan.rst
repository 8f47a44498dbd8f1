Fellfield-ECC design plan
=========================

Fellfield-ECC is the inline Reed-Solomon engine of one LPDDR5X channel of the
central-compute SoC. The channel has two ranks of four x8 LPDDR5X-7200 dies on
a 32-bit bus, and the engine is placed between the controller front end (west)
and the PHY shim (east). All DFI beats of the channel pass through it, at
up to one beat per ck_mc cycle, which at 900 MHz is 28.8 GB/s and the
channel's peak. The block is hardened flat in ASAP7 as the level
``fellfield_ecc``, with the top module of the same name.

In the ASIL-D region each 32-byte DFI beat is one RS(40,32) codeword over
GF(2^8). Its eight check symbols are kept in check lines on the other rank, so
a failed die costs a codeword at most eight symbols. The engine corrects two
symbol errors anywhere in the codeword and flags larger errors as
uncorrectable. When a die is marked as failed, its symbols are erased and
solved instead. Beats outside the region pass unchecked.

Ports, registers, latencies at the pins, resets and the outcome of requests
that meet on one address or resource are specified in the Fellfield-ECC
interface.

Code and data layout
--------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Definition
   * - Field
     - GF(2^8) with the primitive polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D)
       and alpha = 0x02
   * - Generator
     - g(x) = (x + alpha^0)(x + alpha^1) ... (x + alpha^7)
   * - Data symbols
     - Byte i of the beat (bits 8i+7 to 8i) is the coefficient of x^(39-i)
   * - Check symbols
     - Byte k of the check slice is the coefficient of x^(7-k), and the
       slice is d(x) x^8 mod g(x)
   * - Locators
     - Symbol i, and 32 + k for check byte k, has the locator alpha^(39-i)
   * - Syndromes
     - S_j = c(alpha^j) for j = 0 to 7, all zero for a clean codeword
   * - Rank and die
     - The rank is bit 28 of the 29-bit beat address. Data byte i comes from
       die i mod 4 of that rank, in transfer i div 4.

The decoding mode is chosen for each codeword when its beat arrives, from the
MARKED_DIE register.

.. list-table::
   :header-rows: 1
   :widths: 35 45 20

   * - Marked die
     - Decoding
     - Status
   * - None, or not touching the codeword
     - One or two symbol errors anywhere in the 40 are corrected. Errors in
       check symbols alone give CORRECTED with the data unchanged. Anything
       else that the syndromes show is UNCORRECTABLE, with the data as read.
     - CLEAN, CORRECTED or UNCORRECTABLE
   * - In the codeword's rank
     - The eight data symbols of the marked die are erased and solved from
       S0 to S7. No error can be detected in this mode.
     - ERASED
   * - In the other rank, on the lane that holds the codeword's check slice
     - The data is returned as read and the slice is not used
     - ERASED

Check lines hold the check slices of eight consecutive codewords. With R the
region-relative beat address A - REGION_BASE taken over 27 bits, the layout is
as follows.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Value
     - Definition
   * - Line L
     - R >> 3 (24 bits)
   * - Slice j
     - R[2:0]
   * - Set and tag
     - L[7:0] and L[23:8]
   * - Check beats
     - CHECK_BASE + 2L holds slices 0 to 3, CHECK_BASE + 2L + 1 holds
       slices 4 to 7
   * - Byte k of slice j
     - Byte 4k + (j mod 4) of its check beat, so each slice lies on one die
       lane (j mod 4)

The check area is a quarter of the region's size. It must lie in the other
rank from the region, as the interface specification requires of the
configuration.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Unit
     - Modules
     - Contents
   * - Read-data delay line
     - ``delay_line``
     - Six 32x46 two-port macros that delay the raw beat (256 bits) and 20
       bits of its descriptor while the decoder runs
   * - Syndrome and key-equation solver
     - ``syndrome``, ``key_solver``
     - Data-part and check-part syndromes, a Peterson solution for two errors
       with the remaining syndromes as its check, and erasure values from
       fixed matrices for each die
   * - Error location and evaluation
     - ``error_eval``
     - Chien search over the 40 positions, Forney values, error count check,
       and the correction applied at the delay-line output
   * - Check-line cache
     - ``check_cache``
     - Two ways of 256 sets (512 lines), sectored in eight slices. Tags,
       valid and dirty bits in the tag macro. LRU, line-state buffer, fill
       slots, reservations and victim buffer in flops.
   * - Write path
     - ``write_path``
     - Pending table, pending data store, merges, RS encoder and the
       write-out requests
   * - Configuration
     - ``config_regs``
     - Configuration packets, barriers and FLUSH
   * - Safety reports
     - ``safety_report``
     - Event queue, corrected-error count and the four-phase crossing into
       ck_safe
   * - Clocks and test
     - ``clock_gate``, ``clock_mux``, ``reset_sync``, ``sync_2ff``
     - Wrappers around the ASAP7 cells

Read pipeline
-------------

Cycles are counted from the east pins, where the beat and its descriptor are
in cycle 0.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Work
   * - 0
     - Beat on the east pins, descriptor on the west pins
   * - 1
     - Both registered at their edges. Region and mode decided, beat written
       into the delay line, lookup presented to the cache.
   * - 2
     - Tag macro and the two check macros of the slice's quarter read. First
       half of the data-part syndromes.
   * - 3
     - Tag compare and way select, check slice registered. Data-part
       syndromes complete.
   * - 4
     - Full syndromes with the check part, erasure case decided
   * - 5 to 7
     - Solver stages for the determinant and numerators, the inversion, the
       locator coefficients and consistency checks, and the erasure values
   * - 8 and 9
     - Chien search, Forney values, status
   * - 10
     - Correction applied to the delay-line output, old data offered to the
       write path
   * - 11
     - Response registered at the west edge and on the pins

The latency is 11 cycles whatever the outcome, one cycle under the bound of 12.
The spare cycle stays unused so that it remains available to timing closure.
The delay line holds a beat for nine cycles, well within the 32 rows of its
macros, and six macros of 46 bits carry the 276 bits of beat and descriptor.

Write path
----------

The pending table has ``PENDING_ENTRIES`` + 16 entries, and at most
``PENDING_ENTRIES`` of them are open. Every write that is taken holds an
entry and a row of the pending data store until the front end takes its
WR_DATA on fe_mrq. A write outside the region, or a write in the region with
all 32 byte enables, opens its entry closed. It is encoded on entry (outside
the region only its place in the encoder queue is used), its check slice is
written into the cache, and its WR_DATA is then requested. A partial write in
the region opens an entry, writes its bytes into the row under its byte
enables, asks the cache for residency of its slice, and requests the old
codeword with RD_OLD. When the slice is not in the cache, the two RD_FILL
requests of the line go ahead of the RD_OLD. The old codeword returns on DFI,
is corrected by the read pipeline, and is written into the same row under the
inverted byte mask, so the store macro does the merge. The entry is then
closed, and its place among the open entries is free for the next partial
write. The row is read back, encoded, and its slice written into the cache
before its WR_DATA is requested. A newer write to a codeword with an open
entry merges into it in the same cycle, including the cycle of the old-data
merge. A write to a codeword whose entry is closed waits until that entry's
WR_DATA has been taken, and a HOST beat of it is a hazard until the entry's
release in the next cycle, because the closed entry stays in the address
compares until then and the beat's descriptor is compared a cycle after it
arrives. A write that waits in the
merge stage is in the compares as well: a write taken in the cycle in which
it allocates is compared with its address, and a HOST beat of its codeword is
a hazard. The row is freed when its pull has read it.

A closed entry keeps its address, count, row and residency, which the compares,
the pin query and its WR_DATA request need. An open entry also needs its place
in the request order and the old-data tracking. The table is therefore one
array of ``PENDING_ENTRIES`` + 16 entries with a count of open entries, and
the 16 extra entries cover the write-outs. A closed entry of a partial write
lives from its merge to its WR_DATA, about 10 cycles (read-back 2, encoding 2,
slice write 2, the WR_DATA request 2, the front end 1 and the release 1), and
the entry of a full write about 7, since it skips the read-back. The 16 extra
entries therefore cover one partial write every 4 cycles, and a stream of full
writes at one per cycle.

The pending data store is four 64x64 two-port macros with a bit write mask,
one row per codeword. Its 64 rows form one pool for entries and write-outs.
Byte masks, addresses, counts and entry states are kept in flops. The store
has one write port and one read port. An old-data merge has the write port
in its cycle, and a pull has the read port, so a read-back waits for a cycle
without a pull. Pulls may come in every cycle, so the wait holds back WR_DATA
requests. Counted from the first cycle in which a pull keeps the read-back
from the port, no WR_DATA is requested in cycle 5, which frees the port in
cycle 9 when the front end takes and pulls at once, and none from cycle 10
until the read-back is made. With room in the encoder, a read-back therefore
waits at most 10 cycles and one more for each WR_DATA requested and not yet
pulled. Every write reaches the macros one cycle after its merge,
through a register placed beside them, so the read-back of a closed entry
starts no earlier than two cycles after its old-data merge. Read-back data
has the encoder input, so a full write or a write outside the region waits in
a cycle in which read-back data enters the encoder.

``fe_wr_ready`` is decoded from registers and does not depend on the
address offered. A write is compared against the table in the cycle in which
it is taken, and the per-entry matches, the region compares and the table
state of that cycle are registered with it as it enters the merge stage.
When it may have to wait there (a closed entry for its codeword, a count at
254 or more, another entry's old data in the next cycle, no free entry, no
free place among the open entries, no free row, or a busy encoder),
``fe_wr_ready`` is low in the following cycle and stays low until the write
has moved on. The free entry, place and row are tested as they will be after
an allocation in the same cycle. The free place is tested for every write
whose 32 byte enables are not all set, since the region compare is not
decoded before the register, so a write outside the region with some bytes
enabled may wait a cycle without need. Nothing is taken behind a waiting
write. The address from the west pins reaches only
compares and registers. The input delay leaves it about 550 ps, and the
fan-out to the 32 entries of the hardened table takes about half of that
(48 entries at 32).

Handshakes with the cache
~~~~~~~~~~~~~~~~~~~~~~~~~

Every signal that passes between the write path and the check-line cache
leaves a register, so that no path runs through the tables of both units in
one cycle. Each handshake costs the cycles below.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Signal
     - Cycles
     - Register
   * - Slice write (``sw_*``)
     - 1
     - Output stage, loaded from the encoder directly when the slice queue
       is empty
   * - Slice write in the cache
     - 1
     - Staging register, whose line state is evaluated the cycle before it
       is applied
   * - WR_DATA after its slice write
     - 0
     - WR_DATA is requested in the cycle in which the cache applies its
       slice, and not before (``sw_busy`` without ``sw_ready``)
   * - Residency request (``rq_*``)
     - 1
     - Output stage after the request ring
   * - Residency request in the cache
     - 1
     - The fill-slot block is registered, so a new request waits one cycle
       and a slot that is created or set on its set holds it one cycle more
   * - Residency grant (``rq_done``, ``rq_way``)
     - 1
     - The cache decides from its evaluation of the cycle before, and the
       grant is registered. A request whose slice is valid in the line-state
       buffer is granted in the controller's idle state, and the cache marks
       the slice dirty as it grants it.
   * - Line-state hint (``hint_*``)
     - 1 or 2
     - The set of the residency request after the one on offer, else of the
       write in the merge stage when it is in the region. A queued request's
       entry is picked in one register and its set read into the next, and
       the write's set is registered once. The cache fetches the
       set's line state into the buffer when the tag macro is free and no
       slice write is still to find its own.
   * - Slice write of a resident entry (``sw_resident``, ``sw_way``)
     - 0
     - Sent with the slice write. The entry's line is pinned and its slice
       valid and already dirty, so the cache writes the slice without its line
       state.
   * - Pin answer (``pin_ways``)
     - 1
     - The cache holds a granted way as pinned until the answer covers it
   * - Memory request (RD_OLD, WR_DATA)
     - 1
     - Output register before the request arbiter. The RD_OLD register loads
       in the cycle of the grant's ``rq_done``.
   * - Entry release after WR_DATA is taken
     - 1
     - ``fe_mrq_ready`` arrives too late in the cycle to address the tables

In the workload run (``+trace``, reads and full writes 3 to 1) the front end
takes a full write's WR_DATA 6.2 cycles after the write on average, and the
entry is released a cycle later. With every slice passing through the slice
queue and WR_DATA a cycle behind its slice write, this took 8.1 cycles, and
a read of a codeword just written waited long enough to cost the stream
about 0.2% of its codewords. A full write in a stream of one write per cycle
holds its entry about 10 cycles, which the 16 entries cover.

Pending entries
~~~~~~~~~~~~~~~

An open entry lives from its allocation to its old-data merge, and the rate of
partial writes is the number of open entries over that life. The cycles below
are those of a partial write whose slice is resident, counted from its
allocation in the merge stage (cycle a), with a front end that takes every
request in the cycle it is offered. The write's set is a line-state hint
while it waits in the merge stage, and the set of the next residency request
is one while a request is being granted, so the line state is in the buffer
when the request is evaluated.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Work
   * - a
     - Entry allocated
   * - a + 1
     - Entry in the request ring, residency request register loads
   * - a + 2
     - ``rq_valid``, held for a cycle by the registered fill-slot check. The
       request is evaluated against the line-state buffer.
   * - a + 3
     - Evaluation registered
   * - a + 4
     - Grant in the controller's idle state, slice marked dirty
   * - a + 5
     - ``rq_done``, RD_OLD request register loads
   * - a + 6
     - Request arbiter
   * - a + 7
     - RD_OLD on fe_mrq, taken
   * - a + 127
     - OLD beat on the east pins, after the 120-cycle round trip
   * - a + 137
     - Old-data merge in cycle 10 of the OLD beat, entry closed
   * - a + 138
     - The place among the open entries is free for a new allocation

An open entry therefore lives 138 cycles. Residency requests are granted one
every three or four cycles, so requests do not queue at either size. The
derived rates, counted in partial writes that each make their own RD_OLD, are
these.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Partial writes
     - 16 entries
     - 32 entries
     - Specification
   * - Slice resident, entry life 138 cycles
     - One every 8.63 cycles
     - One every 4.31 cycles
     - One every 4 cycles at 32 entries
   * - Slice missing, eight fill slots of 132 cycles
     - One every 16.5 cycles
     - One every 16.5 cycles
     - None

The specification's rate of one partial write every four cycles at 32
entries needs an entry life of 128 cycles at most. The merge stays in cycle
10 of the OLD beat, and a write taken within three cycles of it may still
merge, so an entry is open at least until cycle 7 of its OLD beat. With the
120-cycle round trip that alone is 127 cycles, and the allocation, the
residency and the RD_OLD request need at least three more. The shortest life
is 130 cycles and the best rate at 32 entries one every 4.06 cycles, so the
four-cycle rate cannot be met at 32 entries with the merge as specified. The
pipeline above gives 4.31. The 32 entries are the open entries, which are the
specification's pending read-modify-write entries. The table has 48 entries
at that size, and opening more than 32 of them would make a larger design.
Writes that merge into an open entry make no RD_OLD, and they are not
counted, since they would raise the rate without using an entry.

With the slice missing, the residency request goes through the controller's
slow path, which chooses a victim and creates a fill slot, and it is granted
once both RD_FILL requests are out. The cache has eight fill slots. A slot is
held from its creation to the install of its second FILL beat: 5 cycles in
the controller from the request's take to the commit, 4 for the RD_FILL pair
to reach fe_mrq, the 120-cycle round trip, and 3 to install the line and free
the slot, 132 cycles in all. The reservation of a line filled for a HOST miss
is kept in a table with a place for each of the 512 lines, so the slot is free
at every install. Eight slots therefore take one miss every 16.5
cycles at any entry count, and the open entries, which live about 148 cycles
with the RD_FILL pair ahead of the RD_OLD, do not set that rate at 16 or 32
entries. Each miss also brings two FILL beats, and two WR_CHECK beats when its
victim is dirty, so fe_mrq carries up to six requests for such a partial
write.

The closed entries, and the rows of the store, are sized from the write-out
after the merge. A closed entry lives about 10 cycles, from the merge to the
release after its WR_DATA, and a row about 14, until its pull. At one partial
write every 4.31 cycles that is 3 closed entries and 4 rows, and a stream of
full writes at one per cycle needs about 7 closed entries and 14 rows. The 16
extra entries and the 64 rows cover both, with the open entries added.

The trial synthesis at ``PENDING_ENTRIES`` = 32 gave 106,479 cells (run
"Trial synthesis and sizing", commit d64ed0d). The sizing rule takes the
value within 16 to 48 whose count lies nearest 50,000, and the count falls
with the entry count, so ``PENDING_ENTRIES`` is 16.

Release 1.2 held an entry from its allocation until its WR_DATA was taken and
made each residency request through the controller's slow path. It measured one
partial write every 10.24 cycles with slices resident and 16.04 with slices
missing, counted in writes taken (bench run test=workload, seed 1, commit
63201de). An entry lived 163 cycles: 12.6 from the allocation to the RD_OLD,
most of them the residency request, and 19 after the merge. The cache's
slice-write stage held a slice for about 9 cycles a partial write, because
each random line needed its line state fetched and evaluated again, and with
slices missing the slices queued behind it for 51 cycles. The revision frees
the open place at the merge, grants resident slices in the controller's idle
state from a line state fetched on the hint, and writes a resident entry's
slice without its line state. Misses still take the slow path, so the fill
slots, not the slice-write stage, now set the rate with slices missing.

Cache policy
------------

The cache is write-back and sectored. A slice write, from a full write or
from a merged entry, allocates its slice without a fill. When its line is
absent and the set has no victim, the slice is written around the cache as a
WR_CHECK of that slice alone, so a slice write never waits on pinned lines.
The victim is an invalid way, or else the least recently used way. Dirty
slices are written back with WR_CHECK under the DFI byte mask. A host read whose
slice misses gets RETRY at the normal latency and starts a fill of the line,
one fill per line at a time, and the front end issues the read again after
the fill data has arrived. A fill installs only the slices that are not
already valid. Lines that are being filled, that have been filled for a
pending retry, or that hold a partial write's entry from its residency until
its WR_DATA is taken are never chosen as victims. The grant of a residency
request marks its slice dirty, so the entry's slice write later changes no
line state. An entry dropped after an UNCORRECTABLE old codeword leaves a
slice that is marked dirty and holds the value in DRAM, which its write-back
writes again unchanged. The controller grants residency and chooses victims
one at a time, taking the staged slice write, the residency request and a
waiting fill in turn. A residency request that found every fill slot taken is
taken again only when a slot frees or a fill installs, and the staged slice
write's turn goes to its line-state fetch while it has none, so that work
which cannot finish never holds back the fetches that others need. A grant in its idle state is not made in a cycle in which the
staged slice write is applied, and that slice write is evaluated again after
a grant, so no victim is chosen from a line state that does not know the
grant. A FLUSH or barrier starts its drain only when the write path holds no
write, entry or row and no residency request or slice write waits, so no
resident slice write can meet a line that the drain has invalidated. No line
that an entry pins is ever written back, since the grant's dirty mark is the
only one that a resident slice write gets. A fill that finds no
victim waits in its slot. A partial write on that set is still taken, and
its residency request, with every later one, waits until the fill has its
victim. The exact rules and their bounds are given
in the interface specification under Requests that meet.

Macro access budget
-------------------

A single-port macro does one access per cycle, and the DFI carries at
most one beat per cycle in either direction. The tag macro is held to one
access per DFI beat or idle cycle. A read beat uses the tag macro and the two
check macros of its quarter in its lookup cycle, which leaves six check macros
idle. A lookup or FILL beat has the tag macro in its own cycle, so the read
latency does not move. A lookup whose set is in the line-state buffer, and the
first FILL beat of a line whose set is there, leave the tag macro to the
cache's own accesses in that cycle. A line-state read of the set that a lookup
reads is taken from that lookup's read. A HOST beat that misses keeps the row
it read in the fill slot of its line, and every later tag write to that set is
applied to the copy, so the fill is evaluated and committed without a tag
access. Such a commit reaches the tag macro with the install, and every row
read from the macro is taken with the ways of committed fills applied.
Residency requests and slice writes whose set is not in the buffer need a tag
cycle that the lookups leave free, so a lookup of another set in every cycle
holds them back until such a cycle comes. Victim reads, reads of a row's other slice and row write-backs
use those six macros. The 256x128 macro has no write mask, so a slice update is a row
read-modify-write, and a one-row merge buffer lets the two slices of a row be
written together. Valid and dirty updates from writes collect in the
line-state buffer and reach the tag macro once per line.

.. list-table::
   :header-rows: 1
   :widths: 30 20 30 20

   * - Traffic
     - Tag accesses
     - Check-macro accesses
     - DFI slots
   * - HOST or OLD beat
     - 1 read
     - 2 row reads
     - 1
   * - Fill of one line
     - 1 write
     - 4 row writes, and reads ahead of rows that hold valid slices
     - 2 (its FILL beats)
   * - Eight full writes within one line
     - 1 read, 1 write
     - 4 row writes, no reads
     - 8 write beats
   * - Full write that misses, dirty victim
     - 2
     - Victim rows read on idle macros
     - 2 (write beat and write-back beat)
   * - Full write that misses, clean victim
     - 2
     - None
     - 1 write beat
   * - Partial write, slice resident
     - 1 read on the hint, 1 write of the dirty mark, 1 read for the OLD
       beat, none for the slice write
     - 2 row reads for the OLD beat, 1 read of the row's other slice and 1
       row write for the slice
     - 1 OLD beat, 1 write beat
   * - Partial write, slice missing
     - As above, and 1 read and 1 write for the fill
     - As above, 4 row writes for the fill, victim rows read on idle macros
     - As above, 2 FILL beats, and 2 write-back beats for a dirty victim

A write stream that writes each line's eight codewords in turn uses two tag
accesses in eight slots and runs at one codeword per cycle, as do reads that
hit. The set of a write in the merge stage is a line-state hint, so the tag
read for the next line is made about five cycles before its first slice
reaches the cache, and such a stream runs at one codeword per cycle with its
lines in any set order. Streams that interleave lines, or that change line
within the two slices of a check row, pair no slices in the merge buffer and
outrun the two entries of the line-state buffer. Each of their slice writes
then holds the one-row merge buffer for a read of the row's other slice and a
row write, and each codeword can need its line state written back and fetched
again, two tag accesses for one codeword instead of two for eight. Either
budget bounds such streams at one codeword every two cycles (14.4 GB/s). A
read stream through absent lines gets RETRY for every codeword of a line
until its fill returns, and takes 18 DFI beats for each line of eight
codewords. A stream through more lines than the cache holds evicts a dirty
line for every line it writes, and fe_mrq and the DFI carry two WR_CHECK
requests and beats beside the eight WR_DATA, so such a stream is bounded at
eight codewords in ten cycles (23.04 GB/s). A partial write with its slice
resident uses three tag accesses, so one every 4.31 cycles keeps the tag
macro busy in 70% of cycles, and fe_mrq carries two requests for it. Partial
and full writes are taken in order, so a partial write that finds every open
place in use holds the full writes behind it. A burst of ``PENDING_ENTRIES``
partial writes followed by F full writes can therefore start no more often
than once every max(``PENDING_ENTRIES`` + F, 138) cycles, 138 being the open
entry's life. With F = 64 the bound is 80 writes in 138 cycles at 16 entries
(16.70 GB/s) and 96 at 32 (20.03 GB/s). Random full writes
that miss on clean victims, or that each make a clean line dirty, cost two tag
accesses for one write beat, so the budget allows them one every two cycles
at best. Full rate is not promised for them.

.. list-table::
   :header-rows: 1
   :widths: 46 22 32

   * - Traffic
     - Budget
     - Measured
   * - Reads of random codewords and full writes streaming line by line, 3
       to 1, one codeword offered per cycle
     - One codeword per cycle (28.8 GB/s)
     - 28.80 GB/s on seeds 1 to 20, no refused write (bench run
       test=workload, 63201de)
   * - Full writes through resident lines
     - One per cycle
     - One every 1.001 cycles (same run)
   * - Full writes to random lines
     - Not full rate, one every two cycles at best
     - One every 4.39 cycles (bench run test=write)
   * - Two streams through resident lines, interleaved codeword by codeword,
       and a stream through one codeword of each of 96 lines in set order
     - One codeword every two cycles (14.4 GB/s)
     - 7.32 GB/s (7.31 to 7.35) and 7.20 GB/s on seeds 1 to 20 at 16 and 32
       entries, one codeword every 3.9 and 4.0 cycles, not met (``make
       rates``, tests interleave and stride, 376bb74)
   * - Bursts of ``PENDING_ENTRIES`` partial writes to resident slices, each
       followed by 64 full writes through resident lines, one write offered
       per cycle
     - 16.70 GB/s at 16 entries, 20.03 GB/s at 32
     - 11.76 GB/s (11.51 to 12.14) at 16 entries and 10.52 GB/s (10.37 to
       10.63) at 32 on seeds 1 to 20, a burst every 196 and 263 cycles, not
       met (``make rates``, test partial_full, 376bb74)

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 15 40 15 30

   * - Clock
     - Source
     - Period
     - Registers
   * - ``ck_mc``
     - Memory PLL, also the PHY's DFI clock
     - 1.111 ns
     - All but the ck_safe side of the safety handshake
   * - ``ck_safe``
     - Safety-island oscillator, asynchronous to ck_mc
     - 10 ns
     - Safety port and its synchronizers
   * - ``ck_shift``
     - Test controller
     - 10 ns
     - All scan flops in shift mode

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ck_mc and ck_safe
   * - ``shift``
     - 1
     - 1
     - ck_shift at both roots

A ``clock_mux`` at the ck_mc and ck_safe roots selects ck_shift in shift mode.
ASAP7 clock gates, with their test enable on ``scan_en``, gate the delay-line
and cache macros and their wide register groups. Full scan uses 16 chains
(``scan_in[15:0]``, ``scan_out[15:0]``), inserted on the placed database and
stitched by location. A lockup latch is placed where a chain passes between
the ck_mc and ck_safe trees, and no chain ends on the first stage of a
synchronizer. Only the flops of the reset synchronizers stay out of the
chains.

Resets
------

``rst_mc_n`` and ``rst_safe_n`` are asserted asynchronously and released
through a two-stage ``reset_sync`` in their domain. Functional flops take
the synchronized reset synchronously, because ASAP7 scan flops have no
asynchronous reset. After a ck_mc reset the cache invalidates its 256 sets in
a walk. Safety reports cross into ck_safe by a four-phase request and
acknowledge with the report held on the ck_mc side. What each reset does
alone and each reset's minimum length are given in the interface
specification under Resets.

Power
-----

The grid has M1 rails, M5 and M6 straps over the rows, M5 grids over the
macros down to their M4 supply pins, and an M8 and M9 mesh that carries the
block's supply pins. Signals stay on M1 to M7. Static drop must stay under
3% on each rail at the workload's activity. The block is flat, so the whole
3% belongs to this level.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macro
     - Count
     - Power each (estimate)
     - Total (estimate)
   * - ``fakeram_256x128``
     - 8
     - 4 mW
     - 32 mW
   * - ``fakeram_256x64``
     - 1
     - 2 mW
     - 2 mW
   * - ``fakeregfile_32x46``
     - 6
     - 2 mW
     - 12 mW
   * - ``fakeregfile_64x64``
     - 4
     - 2 mW
     - 8 mW

Floorplan
---------

Area and outline
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 10 25 10 25

   * - Macro (wrapper)
     - Count
     - Size (um)
     - Area each (um2)
     - Area (um2)
   * - ``fakeregfile_32x46`` (``sram_2p_32x46``), delay line
     - 6
     - 6.08 x 16.80
     - 102.1
     - 612.9
   * - ``fakeram_256x128`` (``sram_1p_256x128``), check data
     - 8
     - 16.72 x 84.00
     - 1,404.5
     - 11,235.8
   * - ``fakeram_256x64`` (``sram_1p_256x64``), tags
     - 1
     - 16.72 x 42.00
     - 702.2
     - 702.2
   * - ``fakeregfile_64x64`` (``sram_2p_64x64``), pending data
     - 4
     - 8.36 x 28.00
     - 234.1
     - 936.3
   * - Macros
     -
     -
     -
     - 13,487.3
   * - Standard cells, 95,194 cells after synthesis at 16 entries, RTL
       freeze (run 33 of the run list)
     -
     -
     -
     - 11,892.7

Utilization counts macros and standard cells together against the core. The
first estimate of 50,000 cells at about 0.14 um2 each gave (13,487 + 7,000) /
0.54 = 37,940 um2. The synthesized design at RTL freeze needs (13,487.3 +
11,892.7) / 0.54 = 47,000 um2 of core. With a 2.16 um core margin, 1.5:1 with
east and west the short edges, and both sides snapped to 2.16 um (a common
multiple of the row height, the site width and the M4 and M5 track pitches),
that is a die of 278.64 x 185.76 um (51,760 um2), and the floorplan check reads
53.9% of the core at the floorplan. The outline is a fixed figure of the flow
from RTL freeze on (``DIE_WIDTH_UM`` and ``DIE_HEIGHT_UM`` in the flow
settings), so that a later netlist change cannot move it, and the
specification bounds the die at 51,800 um2.

The synthesized netlist holds 13,101 flops (run 35's synthesis, counted by
register name):

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Registers
     - Flops
   * - Write path: pending rows' byte masks (``row_mask``)
     - 2,048
   * - Write path: entries' masks, addresses, release and counts
     - 1,632
   * - Write path: slices, store and data staging
     - 2,244
   * - Cache: victim data, fill beats, LRU and line state
     - 3,053
   * - Decoder: syndromes, key-equation solver, error evaluation, delay line
     - 1,709
   * - Top level: beat, response and request registers at the edges,
       configuration
     - 2,181
   * - Safety unit
     - 234

The macro pins lie on their left edges on M4, and the macros obstruct M1 to
M4, so they are never rotated by 90 degrees and are placed in mirrored pairs
that face each other across a shared pin channel.

Arrangement
~~~~~~~~~~~

::

                  north: ck_mc (middle), ck_safe, ck_shift, safety, scan
   +------------------------------------------------------------------+
   | fe_rsp  correction  delay line   Chien and  solver  syndrome  DFI |
   | regs    merge       6 x 32x46    Forney             encoder   in  |
   |                                                     write-out out |
   +-------+----------------------------------------------------------+
   |pending| W0Q0|W1Q0   W0Q1|W1Q1   TAG   W0Q2|W1Q2   W0Q3|W1Q3        |
   |2 x 2  | check pairs, 84 um tall, sharing pin channels              |
   +-------+----------------------------------------------------------+
                                  south

The read path runs east to west in the north band and crosses the south band
on M5 to M7. The south band is one run of macros along the south edge. The
pending store, as two mirrored pairs stacked, is flush with the west edge
beside the fe_wr inputs and the correction output. The check pairs follow,
with the tag macro in the middle of the row so that the way select reaches
all pin channels in one cycle. The delay-line macros sit against the north
edge next to the correction stage, and their write data is pipelined across
the block at no cost in latency. The encoder and write-out registers lie at
the east end of the north band beside the DFI pins. Rows must meet the ASAP7
tap distance of 30 um, so a strip of rows narrower than 14 um beside a macro
is a placement blockage.

The south band sets a lower limit on the core width. With 10 um pin channels
and 2.16 um between neighbours it needs 238.0 um.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Width (um)
   * - Pending store pair, 8.36 + 10 + 8.36
     - 26.72
   * - Four check pairs, 4 x (16.72 + 10 + 16.72)
     - 173.76
   * - Tag macro and its pin channel, 16.72 + 10
     - 26.72
   * - Five gaps of 2.16
     - 10.80
   * - South band
     - 238.00

The planned outline of 238.6 um would have left 0.6 um. The synthesized
outline is 272.16 um wide, and the floorplan script spreads the spare width
over the pin channels, which are 14.69 um wide in run 2. The band reaches
86.16 um from the south edge, so the north band is 181.44 - 86.16 = 95.3 um
tall and holds nearly all of the standard cells.

Pins
~~~~

East and west pins are placed on M4 at its 0.048 um pitch and north pins on
M5 at 0.048 um, with at least two tracks per pin.

.. list-table::
   :header-rows: 1
   :widths: 12 10 38 14 13 13

   * - Edge
     - Pins
     - Usable length
     - Tracks
     - Tracks per pin
     - Margin
   * - East
     - 546
     - 75.0 um above the macro row
     - 1,562
     - 2.9
     - 1.4x
   * - West
     - 688
     - 103.0 um above the pending store
     - 2,146
     - 3.1
     - 1.6x
   * - North
     - 88
     - 238.6 um
     - 4,970
     - 56
     - 28x

The west count includes the 8 pins of ``fe_mrq_count``. ``ck_mc`` is placed
at the middle of the north edge. The lengths are those of the planned
238.6 x 159.0 um outline. The synthesized outline of 272.16 x 181.44 um gives
every edge about a quarter more length, so the margins only grow.

Clock plan
----------

The ck_mc tree must have an insertion delay under 350 ps and a skew under
80 ps apart from scheduled offsets, each of which stays under 120 ps. The
offsets are listed with the setup and hold slack of their paths at both
corners in the skew schedule kept with the clock-tree scripts.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Registers
     - Offset
     - Paths served
   * - Clock pins of all 19 macros
     - Early
     - Input hold at the macros (50 ps, estimate) and the macro outputs into
       the tag compare, the syndromes and the merge
   * - Tag compare and way select (cycle 3)
     - Late
     - Tag read, compare of both ways and the 64-bit slice select in one
       cycle
   * - Solver stages (cycles 5 to 7)
     - Scheduled per stage
     - GF multiplier chains, which the latency bound fixes at three stages
   * - Merge loop
     - Late
     - Old data, byte masks and new write data into one 256-bit row write
   * - Port registers at the east, west and north edges
     - None
     - Port budgets count from the mean clock arrival

An offset that helps a long path moves hold pressure onto the short
SRAM-output and syndrome paths at FF. The early macro clocks are what keep
hold buffers under 10% of the standard-cell area, because each macro input
needs about 50 ps of hold (estimate).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Path
     - Budget
   * - East port to or from its register (1,111 - 33 - 445)
     - 633 ps
   * - West port to or from its register (1,111 - 33 - 500)
     - 578 ps
   * - Safety port to or from its register (10,000 - 33 - 5,000)
     - 4,967 ps
   * - Macro clock to output, 218 ps with the 10% derate
     - 240 ps (estimate)
   * - Tag stage after the macro, with macro clock e early and compare
       register l late
     - 838 ps + e + l (estimate)

Implementation targets
----------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Target
     - Value
   * - Corners
     - SS 0.63 V 100 C for setup and hold, FF for hold, 5% OCV (10% on
       the SRAM arcs)
   * - Clock uncertainty
     - 33 ps setup, 8 ps hold
   * - Read latency, east pin to west pin, on a hit
     - At most 12 cycles
   * - Cell flavours
     - LVT is the main flavour, SLVT at most 28% of cells
   * - Hold buffers
     - Under 10% of the standard-cell area
   * - Cells
     - 95,213 after synthesis at 16 entries (19 of them macros), against
       a first estimate of 50,000. The limit on the planned size is
       100,000, and the synthesized netlist may hold 1.5 times that.
   * - Signal routing
     - M1 to M7

The SRAM macros have typical Liberty models only, so the figures above that
rest on them (macro timing, macro power and the static drop) are estimates.
