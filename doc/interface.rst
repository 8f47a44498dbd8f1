Fellfield-ECC interface
=======================

Fellfield-ECC is placed between the controller front end on its west edge and
the PHY shim on its east edge. Read beats arrive on DFI together with a
descriptor from the front end, and leave west as responses. Host writes enter
from the west and leave on DFI when the front end pulls them. The engine makes
its memory requests for old codewords and check lines, and it reports
safety events north to the safety manager. The code, the check-line layout and
the pipeline are described in the Fellfield-ECC design plan.

Cycles are ck_mc cycles unless stated otherwise. All outputs are driven by
registers, and no input reaches an output in the same cycle, because the port
budgets at the east and west edges leave no time for a path through the block.

Ports
-----

East edge
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``dfi_rddata``
     - in
     - 256
     - ck_mc
     - Read beat, byte i in bits 8i+7 to 8i
   * - ``dfi_rddata_valid``
     - in
     - 1
     - ck_mc
     - A read beat is on ``dfi_rddata``
   * - ``dfi_wrdata``
     - out
     - 256
     - ck_mc
     - Write beat
   * - ``dfi_wrdata_mask``
     - out
     - 32
     - ck_mc
     - DFI data mask, 1 for a byte that is not written
   * - ``dfi_wrdata_en``
     - out
     - 1
     - ck_mc
     - A write beat is on ``dfi_wrdata``

West edge
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``fe_rdd_valid``
     - in
     - 1
     - ck_mc
     - Read descriptor, high in the same cycles as ``dfi_rddata_valid``
   * - ``fe_rdd_kind``
     - in
     - 2
     - ck_mc
     - Kind of the read (see Field codes)
   * - ``fe_rdd_addr``
     - in
     - 29
     - ck_mc
     - Beat address of the read
   * - ``fe_rdd_tag``
     - in
     - 8
     - ck_mc
     - The front end's tag for HOST and PLAIN reads, the engine's request tag
       for OLD and FILL beats
   * - ``fe_rsp_valid``
     - out
     - 1
     - ck_mc
     - Read response
   * - ``fe_rsp_ready``
     - in
     - 1
     - ck_mc
     - The front end has room for a response
   * - ``fe_rsp_data``
     - out
     - 256
     - ck_mc
     - Response data
   * - ``fe_rsp_tag``
     - out
     - 8
     - ck_mc
     - Tag of the read
   * - ``fe_rsp_status``
     - out
     - 3
     - ck_mc
     - Outcome of the read (see Field codes)
   * - ``fe_wr_valid``
     - in
     - 1
     - ck_mc
     - Host write or configuration packet offered
   * - ``fe_wr_ready``
     - out
     - 1
     - ck_mc
     - The engine takes the offered packet
   * - ``fe_wr_cfg``
     - in
     - 1
     - ck_mc
     - 1 for a configuration packet
   * - ``fe_wr_addr``
     - in
     - 29
     - ck_mc
     - Beat address, or the register number in bits 3 to 0
   * - ``fe_wr_data``
     - in
     - 256
     - ck_mc
     - Write data, or the register value in its low bits
   * - ``fe_wr_be``
     - in
     - 32
     - ck_mc
     - Byte enables, 1 for a byte to be written, ignored for configuration
   * - ``fe_mrq_valid``
     - out
     - 1
     - ck_mc
     - Memory request of the engine
   * - ``fe_mrq_ready``
     - in
     - 1
     - ck_mc
     - The front end takes the request
   * - ``fe_mrq_op``
     - out
     - 2
     - ck_mc
     - Operation (see Field codes)
   * - ``fe_mrq_addr``
     - out
     - 29
     - ck_mc
     - Codeword address for RD_OLD and WR_DATA, check beat address for
       RD_FILL and WR_CHECK
   * - ``fe_mrq_tag``
     - out
     - 8
     - ck_mc
     - Tag returned on ``fe_rdd_tag`` or ``fe_wdp_tag``
   * - ``fe_mrq_count``
     - out
     - 8
     - ck_mc
     - For WR_DATA, the number of host writes that it ends, at least 1. Zero
       for the other operations.
   * - ``fe_wdp_valid``
     - in
     - 1
     - ck_mc
     - Write-data pull
   * - ``fe_wdp_tag``
     - in
     - 8
     - ck_mc
     - Tag of the WR_DATA or WR_CHECK being pulled
   * - ``rst_mc_n``
     - in
     - 1
     -
     - Reset of the ck_mc domain, active low

North edge
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``safe_rpt_valid``
     - out
     - 1
     - ck_safe
     - Safety report offered
   * - ``safe_rpt_ack``
     - in
     - 1
     - ck_safe
     - The safety manager takes the report
   * - ``safe_rpt_kind``
     - out
     - 3
     - ck_safe
     - Kind of report (see Safety reports)
   * - ``safe_rpt_addr``
     - out
     - 29
     - ck_safe
     - Codeword address of the report
   * - ``safe_rpt_info``
     - out
     - 16
     - ck_safe
     - Further information, by kind
   * - ``scan_en``
     - in
     - 1
     - ck_shift
     - Scan shift enable, also the test enable of the clock gates
   * - ``scan_mode``
     - in
     - 1
     - ck_shift
     - Selects ck_shift at the ck_mc and ck_safe roots
   * - ``scan_in``
     - in
     - 16
     - ck_shift
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ck_shift
     - Scan chain outputs
   * - ``ck_mc``
     - in
     - 1
     -
     - 900 MHz memory clock, also the PHY's DFI clock
   * - ``ck_safe``
     - in
     - 1
     -
     - 100 MHz safety clock, asynchronous to ck_mc
   * - ``ck_shift``
     - in
     - 1
     -
     - 100 MHz scan shift clock
   * - ``rst_safe_n``
     - in
     - 1
     -
     - Reset of the ck_safe domain, active low

In functional mode ``scan_mode`` and ``scan_en`` are held low.

Field codes
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Field
     - Code
     - Meaning
   * - ``fe_rdd_kind``
     - 0
     - HOST, a host read
   * -
     - 1
     - OLD, the old codeword for an RD_OLD
   * -
     - 2
     - FILL, a check beat for an RD_FILL
   * -
     - 3
     - PLAIN, a read that is returned unchecked
   * - ``fe_rsp_status``
     - 0
     - CLEAN
   * -
     - 1
     - CORRECTED
   * -
     - 2
     - ERASED
   * -
     - 3
     - UNCORRECTABLE
   * -
     - 4
     - RETRY, the check slice was not in the cache
   * -
     - 5
     - PLAIN, the data is returned unchecked
   * - ``fe_mrq_op``
     - 0
     - RD_OLD
   * -
     - 1
     - RD_FILL
   * -
     - 2
     - WR_DATA
   * -
     - 3
     - WR_CHECK

Status codes 6 and 7 are not used.

Reads
-----

A read beat and its descriptor are on the pins in the same cycle, called
cycle 0 here, and a beat may come in each cycle. An address A is in the
region when REGION_BASE <= A < REGION_LIMIT and A < REGION_BASE + 2^27.

.. list-table::
   :header-rows: 1
   :widths: 10 40 25 25

   * - Kind
     - Case
     - Response
     - Further effect
   * - HOST
     - In the region, check slice in the cache or not needed
     - Decoded data with CLEAN, CORRECTED, ERASED or UNCORRECTABLE
     - READ_UNCORRECTABLE report for UNCORRECTABLE
   * - HOST
     - In the region, check slice not in the cache
     - Data as read, RETRY
     - A fill of the line may start
   * - HOST
     - Outside the region
     - Data as read, PLAIN
     -
   * - PLAIN
     - Any address
     - Data as read, PLAIN
     -
   * - OLD
     - Codeword of an RD_OLD
     - None
     - Merged into the entry that the tag names
   * - FILL
     - Check beat of an RD_FILL
     - None
     - Installed in the cache

The decoding mode of a beat is set by the MARKED_DIE value in force when its
descriptor arrives (Fellfield-ECC design plan, Code and data layout). The
slice is not needed when the marked die holds the codeword's check slice.

Each HOST and PLAIN beat gets one response, with ``fe_rsp_valid``
high in cycle 11 and the beat's tag on ``fe_rsp_tag``. The latency is the same
for all statuses, and responses come in beat order. ``fe_rsp_ready`` is not
flow control. A response whose cycle finds ``fe_rsp_ready`` low is lost and
reported as RESPONSE_LOST.

A RETRY starts a fill of the codeword's check line, unless a fill of that line
is in flight or waiting, a fill waits for a victim on the same set, a barrier
or FLUSH is draining, or no fill slot is free. A fill makes two RD_FILL
requests, first for CHECK_BASE + 2L and then for CHECK_BASE + 2L + 1, and no
other request is presented on fe_mrq between them. A fill that finds no
victim waits, and makes its requests once a way of its set can
be evicted. The front end issues a read that got RETRY again after both FILL
beats of its line have arrived, so that the retried beat arrives within 512
cycles of the second FILL beat. A RETRY that starts no fill is followed by no
RD_FILL of its line, and the front end then issues the read again after a
delay of its own choosing. The retried read starts a fill if it misses again
and none of the cases above holds.

Writes
------

A write or configuration packet is taken in a cycle in which ``fe_wr_valid``
and ``fe_wr_ready`` are both high. ``fe_wr_valid`` may fall in any cycle in
which the packet is not taken. ``fe_wr_ready`` is decoded from registers alone
and does not depend on the packet offered in its cycle. A write that has to
wait is therefore taken and held inside the engine, and ``fe_wr_ready`` is low
from the cycle after it was taken until it has moved on. Writes and
configuration packets are handled in the order taken.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Write
     - Requests
     - Result in DRAM
   * - Outside the region, no entry for the codeword
     - WR_DATA, count 1
     - The enabled bytes, with a pull mask that is the inverse of
       ``fe_wr_be``
   * - In the region, all 32 bytes enabled, no entry for the codeword
     - WR_DATA, count 1
     - The codeword and its check slice
   * - In the region, some bytes enabled, no entry for the codeword
     - Two RD_FILL if the slice is missing and no fill of its line is in
       flight, then RD_OLD, then WR_DATA with the count of writes merged
     - The corrected old codeword with the enabled bytes of all merged
       writes applied in the order taken
   * - In the region, the codeword has an open entry
     - None
     - Merged into the entry
   * - The codeword has a closed entry
     - Waits until that entry's WR_DATA is taken, then as above
     - As above

Every write that is taken holds a pending entry until its WR_DATA is taken
on fe_mrq. The pending table has ``PENDING_ENTRIES`` + 16 entries, and at
most ``PENDING_ENTRIES`` of them are open. The entry of a partial write in the
region is open from the first write that takes it until its old data merges,
and closed from then on. The
entry of a full write, or of a write outside the region, is closed from the
start. A write is inside the engine from the cycle in which it is taken until
its WR_DATA is taken. The cache takes the check slice of an encoded codeword
before its WR_DATA is requested. While a HOST beat comes in every cycle, a
partial write may make no request and a write's check slice may not enter the
cache; each goes on once a cycle without a HOST beat comes.

Besides resets and barriers, ``fe_wr_ready`` is low in the cycle after a
write is taken that may have to wait for one of these, and stays low until
the write has moved on:

* no entry or no row of the pending data store is free, or no place among
  the open entries is free and the write does not enable all 32 bytes (a
  write outside the region with some bytes enabled may therefore wait a
  cycle that it does not need)
* another entry's old data merges in the next cycle and has the store's
  write port
* the codeword has a closed entry (see Requests that meet)
* the codeword's entry has a count of 254 or more when the write is taken,
  not counting a write taken in the cycle before
* the write is full or outside the region, and read-back data of a closed
  entry enters the encoder in its cycle
* the queue of encoded slices is nearly full, because the cache waits for
  room in its victim buffer or for a free tag cycle

Memory requests and pulls
-------------------------

A request is taken in a cycle in which ``fe_mrq_valid`` and ``fe_mrq_ready``
are both high. Once ``fe_mrq_valid`` rises it stays high, with the operation,
address, tag and count unchanged, until the request is taken.

.. list-table::
   :header-rows: 1
   :widths: 15 30 20 35

   * - Operation
     - Address
     - Count
     - Answered by
   * - RD_OLD
     - Codeword
     - 0
     - One OLD beat
   * - RD_FILL
     - Check beat CHECK_BASE + 2L or + 2L + 1
     - 0
     - One FILL beat
   * - WR_DATA
     - Codeword
     - Host writes ended, 1 to 255
     - One pull
   * - WR_CHECK
     - Check beat
     - 0
     - One pull, whose mask covers the bytes of the slices that are not
       written back

The tag names a request until its beat has returned or its pull has been made.
Outstanding reads (RD_OLD and RD_FILL) have distinct tags, as do outstanding
writes (WR_DATA and WR_CHECK), and a read and a write may carry the same tag.
The front end returns it unchanged and gives it no meaning. Bit 7 is 0 for
requests of the write path and 1 for those of the check-line cache. An entry,
and the WRITE_DROPPED report of a dropped entry, end in the cycle after the
one in which the front end takes its WR_DATA. The entry's row stays in use
until its pull.

A codeword's writes have all ended when the counts of the WR_DATA requests
taken for it add up to the number of its writes taken on fe_wr. A write ends
with the WR_DATA that carries it, also when that WR_DATA writes no byte after
an UNCORRECTABLE old codeword.

The front end pulls each WR_DATA and WR_CHECK that it has taken once,
with ``fe_wdp_valid`` and the request's tag, in any cycle after the one in
which it took the request. A pull in cycle t gives ``dfi_wrdata_en`` high in
cycle t + 4, with the beat on ``dfi_wrdata`` and its mask on
``dfi_wrdata_mask``. Pulls may come in any order and in consecutive cycles.
``dfi_wrdata_en`` is high in no other cycle, apart from the first cycles of a
reset after power-up (see Resets).

Configuration
-------------

A packet with ``fe_wr_cfg`` high writes the register numbered in
``fe_wr_addr[3:0]`` with the low bits of ``fe_wr_data``. Packets to other
numbers are taken and have no effect.

.. list-table::
   :header-rows: 1
   :widths: 8 20 37 10 25

   * - No.
     - Register
     - Bits
     - Reset
     - Takes effect
   * - 0
     - REGION_BASE
     - [28:0], first beat of the region
     - 0
     - After a barrier
   * - 1
     - REGION_LIMIT
     - [28:0], first beat after the region. The region is empty when
       REGION_LIMIT <= REGION_BASE.
     - 0
     - After a barrier
   * - 2
     - CHECK_BASE
     - [28:0], first beat of the check area, even
     - 0
     - After a barrier
   * - 3
     - MARKED_DIE
     - [3] valid, [2] rank, [1:0] die
     - 0
     - For descriptors from the cycle after the packet is taken
   * - 4
     - CE_THRESHOLD
     - [15:0], 0 for no threshold reports
     - 0
     - From the cycle after the packet is taken
   * - 5
     - FLUSH
     - Value ignored
     -
     - Drains like a barrier and changes no register

A packet to REGION_BASE, REGION_LIMIT or CHECK_BASE is a barrier. It is taken
in one cycle, and ``fe_wr_ready`` then stays low while the engine drains.
Pending entries merge and are written out, queued write-outs are pulled, fills
in flight complete, dirty lines are written back and pulled, and all sets are
invalidated. Invalidating the sets takes nine cycles for each set, so a drain
takes about 2,310 cycles when nothing else waits. It is longer while entries
wait for their old data, fills for their beats, or write-outs and write-backs
for the front end to take or pull them. The new value applies in the cycle in
which ``fe_wr_ready`` rises again. During the drain the front end keeps taking
the engine's requests and pulling its writes.

The configuration must place the whole region in one rank and its check area,
CHECK_BASE up to CHECK_BASE plus a quarter of the region's size, in the other
rank. CHECK_BASE must be even. The engine does not check these rules, and
any other configuration gives undefined results.

Safety reports
--------------

A report is offered with ``safe_rpt_valid`` high and is transferred in the
ck_safe cycle in which ``safe_rpt_valid`` and ``safe_rpt_ack`` are both high.
Kind, address and information hold from the rise of ``safe_rpt_valid`` until
the transfer, and ``safe_rpt_valid`` is low in the cycle after it.

.. list-table::
   :header-rows: 1
   :widths: 8 25 27 40

   * - Kind
     - Name
     - ``safe_rpt_addr``
     - ``safe_rpt_info``
   * - 1
     - READ_UNCORRECTABLE
     - Codeword of a HOST read
     - Host tag
   * - 2
     - WRITE_DROPPED
     - Codeword
     - Writes ended by the drop
   * - 3
     - CE_THRESHOLD
     - Codeword whose correction reached the threshold
     - Threshold value
   * - 4
     - HOST_READ_HAZARD
     - Codeword
     - Host tag
   * - 5
     - RESPONSE_LOST
     - Codeword
     - Host tag
   * - 6
     - REPORTS_LOST
     - 0
     - Number of events lost

Host tags are given in bits 7 to 0 of ``safe_rpt_info`` with zeros above.
Kinds 0 and 7 are not used.

Events wait in a queue of four reports on the ck_mc side, which has two
inputs. READ_UNCORRECTABLE takes the first input, or else a WRITE_DROPPED
does. RESPONSE_LOST takes the second, or else a HOST_READ_HAZARD does. A
WRITE_DROPPED or HOST_READ_HAZARD that finds its input taken waits in a
holding register and enters in the next cycle in which the input is free. A
CE_THRESHOLD report enters only when an input is free, and is counted as lost
when both are taken. An event that finds the queue full is counted as lost.
When a place is free and the count is not zero, a REPORTS_LOST report carries
the count, ahead of newer reports, and the count starts again. The count
stops at 65,535. Reports leave in the order in which they were queued, and
the order among events of one cycle is free.

A WRITE_DROPPED or HOST_READ_HAZARD that arrives while the holding register
of its input is full and the input is still taken is counted as lost, and the
held report is kept. This needs READ_UNCORRECTABLE responses with dropped
writes, or RESPONSE_LOST with host read hazards, in consecutive cycles.

While CE_THRESHOLD is not zero, each CORRECTED result of a HOST or OLD beat
adds one to a count. A beat's result is counted in its cycle 10. When the
count reaches CE_THRESHOLD, a CE_THRESHOLD report is made and the count
restarts from zero. Writing CE_THRESHOLD does not clear the count, so a count
already at or above a lower new threshold gives a report at the next CORRECTED
result.

Front-end rules
---------------

The front end must keep these rules.

1. It issues no host read of a codeword that has a write inside the engine,
   by the count rule under Memory requests and pulls.
2. It keeps the order of requests to one address as it takes them, and the
   WR_DATA of a codeword goes to DRAM before a later host read of it.
3. It returns RD_OLD and RD_FILL beats in the order of the requests, and the
   two beats of a fill in consecutive cycles.
4. It reserves room for the response of each read that it issues and keeps
   ``fe_rsp_ready`` high.
5. It gives the engine no write to a codeword while a host read of that
   codeword is in flight, from its issue until its response.
6. It is reset with the engine by ``rst_mc_n``, as is the PHY shim's data
   path.

The engine reports a breach of rule 1 as HOST_READ_HAZARD and a breach of
rule 4 as RESPONSE_LOST. A breach of rule 4 changes nothing else. The engine
cannot see the other rules, and a breach of any of them gives undefined
results.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A write to a codeword with an open entry (same-cycle merge)
     - The write merges into the entry. A byte enabled in several writes takes
       the value of the last one taken. The entry makes one RD_OLD and one
       WR_DATA, whose count is the number of writes merged.
   * - A write that reaches the entry in the cycle of its old-data merge
     - The write and the old data go into the row in one write, and the
       write's bytes take precedence over the old data. A write taken within 3
       cycles of the OLD beat's cycle 10 may fall on either side of the
       merge, so the order is free there. Both sides give the same DRAM
       content, and ``fe_mrq_count`` shows which occurred.
   * - A write to a codeword whose entry is closed (after its merge, or a
       full write or a write outside the region whose WR_DATA has not been
       taken)
     - The write waits until the closed entry's WR_DATA has been taken. It
       then takes a new entry, and its requests, RD_OLD included, follow
       that WR_DATA on fe_mrq. The check slices of one codeword reach the
       cache in the order of its writes.
   * - A full write to a codeword with an open partial entry
     - The write merges and fills the entry's mask. When the OLD beat
       arrives, its data and status are ignored, no WRITE_DROPPED or
       READ_UNCORRECTABLE report is made, and the entry is encoded. A
       CORRECTED old result is still counted.
   * - An UNCORRECTABLE old codeword for an entry whose mask is not full,
       with a write that merges in the cycle of the old data counted in the
       mask
     - The entry is dropped with all writes merged into it, including one
       that merges in the cycle of the old data. A full write that merges in
       that cycle fills the mask, and the entry is encoded as for a full
       write to an open partial entry. The codeword in DRAM and its
       check slice stay as they were. The entry's WR_DATA is still requested
       with its count, and its pull writes no byte (all-ones mask). A
       WRITE_DROPPED report gives the codeword and the count. A later read of
       the codeword is still UNCORRECTABLE.
   * - A write that would take an entry's count past 255
     - The write waits until the entry closes, and then as for a closed
       entry.
   * - An old-data merge and a new write to another row in one cycle of the
       store's write port
     - The merge has the port. ``fe_wr_ready`` is low in the cycle whose write
       would need it, and no write is lost.
   * - A HOST beat of a codeword with a write inside the engine
     - The response comes in cycle 11 with the beat's tag. Its data and
       status are undefined. A HOST_READ_HAZARD report gives the codeword and
       the tag. The writes seen are exactly those inside the engine in the
       beat's cycle 0, taken in that cycle or before it and ended by a
       WR_DATA taken in that cycle or after it.
   * - A HOST beat of a codeword whose writes have ended
     - The beat is decoded against the check slice of the last write. The
       cache holds that slice, or has queued its write-around WR_CHECK ahead
       of any later RD_FILL, before the WR_DATA is requested.
   * - A write given while a host read of the codeword is in flight
     - A breach of rule 5 with an undefined result. It is reported only if the
       write is still inside the engine when the read beat arrives.
   * - A HOST miss on a line whose fill is in flight or waiting
     - RETRY, and no second fill
   * - A fill and slices written while it is in flight
     - The FILL beats install only the slices that are not valid in the line.
       A slice written by a write, in any cycle up to and including the
       install, is kept.
   * - A fill and an eviction
     - A line is never chosen as a victim while a fill of it is in flight or
       waiting, while it is reserved, or while an entry of one of its
       codewords holds it. An entry holds its line from the cycle after its
       residency is granted until two cycles after its WR_DATA is taken,
       because the pin answer is registered. An entry still
       waiting for residency holds nothing, and its line may be evicted and
       filled again. Full writes and writes outside the region hold no
       line. WR_CHECK requests for a check beat leave on
       fe_mrq ahead of any later RD_FILL of that beat, so a fill reads what
       the write-back wrote.
   * - A fill that finds no victim
     - The fill waits in its slot. Meanwhile no other fill starts on that
       set. A partial write that opens an entry on that set is taken, and
       its entry makes no request until the fill has its victim. Later
       entries make their requests in order behind it. Merges into open
       entries, and full writes, go on.
   * - A slice write to a line that is absent, on a set with no victim or
       with a fill waiting for one
     - The slice write does not wait. The slice is written around the cache
       by a WR_CHECK of that slice alone, whose mask covers the other 24
       bytes of the check beat.
   * - A FILL beat and a slice write to the same slice
     - The slice write wins in either order. The cache applies the two in
       different cycles. A slice written before the install is valid and is
       kept, and one written after it replaces the filled value.
   * - Reservation of a filled line
     - The line is reserved from its second FILL beat until a HOST beat of
       the codeword whose miss started the fill has looked it up, or for 513
       to 768 cycles, at the end of the second 256-cycle period after the one
       that holds the install, counted from the end of reset. Lookups of other codewords
       do not end it, and the
       invalidation of a barrier or FLUSH does. A fill that a residency
       request started reserves no line. Only the first lookup is protected,
       so another read of the codeword that is outstanding at the same time
       can miss again.
   * - A barrier or FLUSH and reads
     - During the drain a fill already waiting still completes. The front
       end must have no HOST beat of the old or new region arriving between
       the taking of the packet and the rise of ``fe_wr_ready``. Such a beat
       has an undefined result. A beat in the cycle in which ``fe_wr_ready``
       rises is allowed and uses the new value.
   * - FLUSH before a planned reset
     - When ``fe_wr_ready`` rises after a FLUSH, all writes taken before it
       have been pulled, all dirty slices have been written back and pulled,
       and all sets are invalid.
   * - A MARKED_DIE packet and read beats
     - A beat whose descriptor arrives in a cycle after the packet is taken
       uses the new value. OLD beats follow the same rule.
   * - Several safety events in one cycle
     - The order among them is free. A WRITE_DROPPED or HOST_READ_HAZARD
       that finds its queue input taken waits, and a CE_THRESHOLD that finds
       both inputs taken is counted as lost (see Safety reports).

Resets
------

Each reset clears its domain. A port takes no transfer while the logic
behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``rst_mc_n`` alone
     - Clears the read pipeline, pending entries, store rows, request queues,
       configuration registers (an empty region, no marked die, threshold 0),
       the corrected-error count and the report queue on the ck_mc side. The
       cache invalidates its sets in a walk of 256 cycles after the release.
       From the first ck_mc edge after the assertion until the walk ends,
       ``fe_wr_ready``, ``fe_mrq_valid`` and ``fe_rsp_valid`` are low, read
       beats and descriptors are ignored, and a request offered on fe_mrq and
       not yet taken is withdrawn. Whether a transfer at that edge takes
       place is free. Dirty check slices, unpulled writes and queued
       reports are lost. Unless a FLUSH completed before the reset and no
       write was taken after it, the region's content is undefined after the
       reset until it is rewritten with full writes.
   * - ``rst_safe_n`` alone
     - Clears the ck_safe side of the handshake. ``safe_rpt_valid`` is low from
       the first ck_safe edge of the reset until the release has passed the
       synchronizer, and ``safe_rpt_ack`` is ignored meanwhile. The report in
       transfer stays on the ck_mc side and is offered again after the reset,
       unless ck_mc had already received its acknowledge. A report whose
       transfer falls in the cycle in which the reset takes effect can
       therefore be offered twice, and no report is lost. The ck_mc domain
       runs on, and its events queue as usual.
   * - Both
     - All reports in the queue or in transfer are lost.

No byte is written by a pull that is made or falls due between the assertion
of ``rst_mc_n`` and the end of the walk. While ``rst_mc_n`` is low such a pull
may give no write beat at all. From the release on, each pull gives its beat 4
cycles later, with an all-ones mask until the walk has ended. In the first
four cycles of a reset after power-up ``dfi_wrdata_en`` may be high, with an
all-ones mask from the first edge, because the pull pipeline has no reset.

After a ck_mc reset the safety port keeps working in ck_safe. A report that
the ck_safe side had already taken stays offered until it is acknowledged. The
ck_safe side notes that the request fell while it offered the report, and it
returns no acknowledge toward ck_mc for that report. The ck_mc copy of a
report in transfer is not changed by the reset, so the ck_safe side takes
either the whole report or none of it. New reports follow once the offered
one has been acknowledged.

The engine is live again from the first cycle after a ck_mc reset in which
``fe_wr_ready`` is high. A read beat, descriptor or pull in that cycle is
taken. This cycle comes at most 262 cycles after the first ck_mc edge at which
``rst_mc_n`` is high, which allows two cycles for the synchronizer, 256 for the
walk and four for registers.

Minimum lengths
~~~~~~~~~~~~~~~

``rst_mc_n`` must be held low for at least 32 ck_mc cycles, and
``rst_safe_n`` for at least 4 ck_safe cycles, with the clock of the domain
running and ``scan_mode`` low. Both are counted at the pin, without the two
cycles of the synchronizer that follow the release.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - ck_mc need
     - ck_mc cycles
   * - An assertion close to a clock edge is taken at the following edge
     - 1
   * - The clock gates of the delay line and cache pass the reset to their
       registers one edge later
     - 1
   * - The cache and the write path take the reset from registers of their
       own, one edge after the rest of the ck_mc domain. The tag walk starts
       from the synchronized reset itself. This row runs alongside the rows
       below.
     - 1
   * - Bubbles fill the read pipeline from the east registers to the
       response register. Stages without a reset, such as the
       delay-line macros, hold only bubbles after this.
     - 11
   * - The pull pipeline (4) and the two-stage acknowledge synchronizer,
       which has no reset, settle within the same cycles
     - 0
   * - The ck_safe side can still see a request that the reset withdrew for
       three ck_safe cycles (two synchronizer stages and one edge of
       metastability), 27 ck_mc cycles, and the report held on the ck_mc side
       must not change before that has passed. This runs alongside the rows
       above and sets the length.
     - 27
   * - Needed, with one cycle for the assertion and two for the clock gates
       and the reset synchronizer
     - 30
   * - Specified
     - 32

The request toward ck_safe then stays low through the synchronizer and the
walk, at least 258 ck_mc cycles more, so the ck_safe side has long seen it fall
before a new request can rise.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - ck_safe need
     - ck_safe cycles
   * - An assertion close to a clock edge is taken at the following edge
     - 1
   * - The two-stage request synchronizer, which has no reset, carries the
       true request level
     - 2
   * - The handshake registers take the reset
     - 1
   * - Needed and specified
     - 4

An acknowledge cut short by a ck_safe reset is high for at least one ck_safe
cycle, 9 ck_mc cycles, which the two-stage synchronizer on the ck_mc side
always catches.
