-- one codeword in each of two lines of the one way; run.sh also checks two codewords in one line, and one
-- open place
const
  CODEWORDS: 2;
  SLICES: 1;
  LINES: 2;
  WAYS: 1;
  OPEN_PLACES: 2;
  ENTRIES: 2;
  ROWS: 3;
  COUNT_MAX: 2;
  CACHE_DEPTH: 2;
  DRAM_DEPTH: 2;
  DFI_DEPTH: 1;
  OPEN_MAX: 6;
  FULL: 3;
  WRITES: 3;
  READS: 2;

type
  cw_t: 0..CODEWORDS-1;
  line_t: 0..LINES-1;
  slice_t: 0..SLICES-1;
  way_t: 0..WAYS-1;
  entry_t: 0..ENTRIES-1;
  row_t: 0..ROWS-1;
  value_t: 0..FULL;
  count_t: 0..COUNT_MAX;

  way_rec: record
    present: boolean;
    line: line_t;
    valid: array [slice_t] of boolean;
    dirty: array [slice_t] of boolean;
    check: array [slice_t] of value_t;
    filling: boolean;
    host_fill: boolean;
    reserved: boolean;
    resv_slice: slice_t;
  end;

  victim_rec: record
    busy: boolean;
    line: line_t;
    dirty: array [slice_t] of boolean;
    check: array [slice_t] of value_t;
  end;

  slot_rec: record
    busy: boolean;
    line: line_t;
    slice: slice_t;
  end;

  creq_op: enum { C_FILL, C_CHECK };
  creq_rec: record
    op: creq_op;
    line: line_t;
  end;

  entry_state: enum { E_FREE, E_RES, E_REQ, E_OLD, E_CLOSED };
  entry_rec: record
    state: entry_state;
    cw: cw_t;
    mask: value_t;
    count: count_t;
    row: row_t;
    resident: boolean;
  end;

  row_owner: enum { R_FREE, R_ENTRY, R_QUEUED, R_PULL };
  row_rec: record
    owner: row_owner;
    cw: cw_t;
    data: value_t;
    drop: boolean;
  end;

  wout_rec: record
    row: row_t;
    count: count_t;
    entry: entry_t;
  end;

  op_kind: enum { Q_HOST, Q_OLD, Q_FILL, Q_DATA, Q_CHECK };
  op_rec: record
    kind: op_kind;
    cw: cw_t;
    line: line_t;
    entry: entry_t;
    row: row_t;
  end;

  beat_kind: enum { B_HOST, B_OLD, B_FILL };
  beat_rec: record
    kind: beat_kind;
    cw: cw_t;
    line: line_t;
    entry: entry_t;
    data: value_t;
    bad: boolean;
    check: array [slice_t] of value_t;
  end;

var
  dram_data: array [cw_t] of value_t;
  dram_bad: array [cw_t] of boolean;
  dram_check: array [cw_t] of value_t;
  golden: array [cw_t] of value_t;
  known: array [cw_t] of value_t;

  way: array [way_t] of way_rec;
  victim: victim_rec;
  slot: slot_rec;
  creq: array [0..CACHE_DEPTH-1] of creq_rec;
  creq_count: 0..CACHE_DEPTH;

  entry: array [entry_t] of entry_rec;
  residency: array [0..ENTRIES-1] of entry_t;
  residency_count: 0..ENTRIES;
  row: array [row_t] of row_rec;
  wout: array [0..ROWS-1] of wout_rec;
  wout_count: 0..ROWS;
  draining: boolean;

  dram_queue: array [0..DRAM_DEPTH-1] of op_rec;
  dram_count: 0..DRAM_DEPTH;
  dfi: array [0..DFI_DEPTH-1] of beat_rec;
  dfi_count: 0..DFI_DEPTH;
  host_read: array [cw_t] of boolean;
  open_writes: array [cw_t] of 0..OPEN_MAX;
  writes_left: 0..WRITES;
  reads_left: 0..READS;
  flush_left: 0..1;

function line_of(c: cw_t): line_t;
begin
  return c / SLICES;
end;

function slice_of(c: cw_t): slice_t;
begin
  return c % SLICES;
end;

function has_cw(l: line_t; s: slice_t): boolean;
begin
  return l * SLICES + s < CODEWORDS;
end;

function group(x: value_t; g: 0..1): 0..1;
begin
  return (x / (g + 1)) % 2;
end;

-- take the groups of mask from new and the rest from old
function merge(old: value_t; new: value_t; mask: value_t): value_t;
var result: value_t;
begin
  result := 0;
  for g: 0..1 do
    if group(mask, g) = 1 then
      result := result + group(new, g) * (g + 1);
    else
      result := result + group(old, g) * (g + 1);
    endif;
  endfor;
  return result;
end;

-- cache lookups

function find_way(l: line_t): 0..WAYS;
var found: 0..WAYS;
begin
  found := WAYS;
  for w: way_t do
    if way[w].present & way[w].line = l then
      found := w;
    endif;
  endfor;
  return found;
end;

function any_dirty(w: way_t): boolean;
begin
  return exists s: slice_t do way[w].present & way[w].dirty[s] endexists;
end;

-- an entry pins its line from its residency grant on, so that a newer entry queued behind a
-- waiting fill cannot hold the only victim that the fill could use
function pinned(w: way_t): boolean;
begin
  return exists e: entry_t do
    entry[e].state != E_FREE & entry[e].resident
    & way[w].present & line_of(entry[e].cw) = way[w].line
  endexists;
end;

function fill_pending(l: line_t): boolean;
begin
  return exists i: 0..CACHE_DEPTH-1 do
    i < creq_count & creq[i].op = C_FILL & creq[i].line = l
  endexists;
end;

-- a way can be taken for line l when it is free, or holds an evictable line
-- and the request queue has room for the write-back and the fill
function can_take(w: way_t; requests: 0..2): boolean;
begin
  if !way[w].present then
    return creq_count + requests - 1 <= CACHE_DEPTH;
  endif;
  if way[w].filling | way[w].reserved | pinned(w) then
    return false;
  endif;
  if any_dirty(w) then
    return !victim.busy & creq_count + requests <= CACHE_DEPTH;
  endif;
  return creq_count + requests - 1 <= CACHE_DEPTH;
end;

procedure push_creq(op: creq_op; l: line_t);
begin
  assert creq_count < CACHE_DEPTH "cache request queue overflow";
  creq[creq_count].op := op;
  creq[creq_count].line := l;
  creq_count := creq_count + 1;
end;

procedure clear_way(w: way_t);
begin
  undefine way[w];
  way[w].present := false;
  for s: slice_t do
    way[w].valid[s] := false;
    way[w].dirty[s] := false;
  endfor;
  way[w].filling := false;
  way[w].host_fill := false;
  way[w].reserved := false;
end;

procedure evict(w: way_t);
begin
  if any_dirty(w) then
    cover "set: dirty victim written back" true;
    assert !victim.busy "victim buffer taken twice";
    victim.busy := true;
    victim.line := way[w].line;
    for s: slice_t do
      victim.dirty[s] := way[w].dirty[s];
      if way[w].dirty[s] then
        victim.check[s] := way[w].check[s];
      endif;
    endfor;
    push_creq(C_CHECK, way[w].line);
  endif;
  clear_way(w);
end;

procedure take_way(w: way_t; l: line_t);
begin
  evict(w);
  way[w].present := true;
  way[w].line := l;
end;

procedure start_fill(w: way_t; l: line_t);
begin
  way[w].filling := true;
  push_creq(C_FILL, l);
end;

-- write path lookups

function open_entry(c: cw_t): 0..ENTRIES;
var found: 0..ENTRIES;
begin
  found := ENTRIES;
  for e: entry_t do
    if entry[e].state != E_FREE & entry[e].state != E_CLOSED & entry[e].cw = c then
      found := e;
    endif;
  endfor;
  return found;
end;

function closed_entry(c: cw_t): boolean;
begin
  return exists e: entry_t do entry[e].state = E_CLOSED & entry[e].cw = c endexists;
end;

function open_count(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if entry[e].state != E_FREE & entry[e].state != E_CLOSED then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function free_entry(): 0..ENTRIES;
var found: 0..ENTRIES;
begin
  found := ENTRIES;
  for e: entry_t do
    if entry[e].state = E_FREE then
      found := e;
    endif;
  endfor;
  return found;
end;

function free_row(): 0..ROWS;
var found: 0..ROWS;
begin
  found := ROWS;
  for r: row_t do
    if row[r].owner = R_FREE then
      found := r;
    endif;
  endfor;
  return found;
end;

function victim_way(l: line_t; requests: 0..2): 0..WAYS;
var found: 0..WAYS;
begin
  found := WAYS;
  for w: way_t do
    if can_take(w, requests) then
      found := w;
    endif;
  endfor;
  return found;
end;

function write_ready(c: cw_t; be: value_t): boolean;
var e: 0..ENTRIES;
begin
  if draining then
    return false;
  endif;
  e := open_entry(c);
  if e < ENTRIES then
    return entry[e].count < COUNT_MAX;
  endif;
  if closed_entry(c) | free_row() = ROWS | free_entry() = ENTRIES then
    return false;
  endif;
  if be = FULL then
    return find_way(line_of(c)) < WAYS | victim_way(line_of(c), 1) < WAYS;
  endif;
  return open_count() < OPEN_PLACES & !slot.busy;
end;

procedure push_wout(r: row_t; count: count_t; e: entry_t);
begin
  wout[wout_count].row := r;
  wout[wout_count].count := count;
  wout[wout_count].entry := e;
  wout_count := wout_count + 1;
end;

procedure free_entry_record(e: entry_t);
begin
  undefine entry[e];
  entry[e].state := E_FREE;
end;

-- front end and dram

procedure push_op(kind: op_kind; c: cw_t; l: line_t; e: entry_t; r: row_t);
begin
  assert dram_count < DRAM_DEPTH "front end queue overflow";
  undefine dram_queue[dram_count];
  dram_queue[dram_count].kind := kind;
  if kind = Q_FILL | kind = Q_CHECK then
    dram_queue[dram_count].line := l;
  else
    dram_queue[dram_count].cw := c;
  endif;
  if kind = Q_OLD then
    dram_queue[dram_count].entry := e;
  endif;
  if kind = Q_DATA then
    dram_queue[dram_count].row := r;
  endif;
  dram_count := dram_count + 1;
end;

function is_check_op(k: op_kind): boolean;
begin
  return k = Q_FILL | k = Q_CHECK;
end;

function same_address(i: 0..DRAM_DEPTH-1; j: 0..DRAM_DEPTH-1): boolean;
begin
  if is_check_op(dram_queue[i].kind) != is_check_op(dram_queue[j].kind) then
    return false;
  endif;
  if is_check_op(dram_queue[i].kind) then
    return dram_queue[i].line = dram_queue[j].line;
  endif;
  return dram_queue[i].cw = dram_queue[j].cw;
end;

function engine_read(k: op_kind): boolean;
begin
  return k = Q_OLD | k = Q_FILL;
end;

function may_run(i: 0..DRAM_DEPTH-1): boolean;
begin
  return forall j: 0..DRAM_DEPTH-1 do
    j >= i | !(same_address(i, j) | (engine_read(dram_queue[i].kind) & engine_read(dram_queue[j].kind)))
  endforall;
end;

procedure push_beat(kind: beat_kind; c: cw_t; l: line_t; e: entry_t);
begin
  assert dfi_count < DFI_DEPTH "dfi queue overflow";
  undefine dfi[dfi_count];
  dfi[dfi_count].kind := kind;
  if kind = B_FILL then
    dfi[dfi_count].line := l;
    for s: slice_t do
      if has_cw(l, s) then
        dfi[dfi_count].check[s] := dram_check[l * SLICES + s];
      endif;
    endfor;
  else
    dfi[dfi_count].cw := c;
    dfi[dfi_count].bad := dram_bad[c];
    if !dram_bad[c] then
      dfi[dfi_count].data := dram_data[c];
    endif;
  endif;
  if kind = B_OLD then
    dfi[dfi_count].entry := e;
  endif;
  dfi_count := dfi_count + 1;
end;

-- check slice that a read of codeword c would decode against
function current_check(c: cw_t): value_t;
var w: 0..WAYS;
begin
  w := find_way(line_of(c));
  if w < WAYS then
    if way[w].valid[slice_of(c)] then
      return way[w].check[slice_of(c)];
    endif;
  endif;
  if victim.busy & victim.line = line_of(c) then
    if victim.dirty[slice_of(c)] then
      return victim.check[slice_of(c)];
    endif;
  endif;
  return dram_check[c];
end;

function write_inside(c: cw_t): boolean;
begin
  return open_writes[c] > 0
    | (exists e: entry_t do entry[e].state != E_FREE & entry[e].cw = c endexists)
    | (exists r: row_t do row[r].owner != R_FREE & row[r].cw = c endexists);
end;

function quiet(): boolean;
begin
  return !draining & !slot.busy & !victim.busy & creq_count = 0 & residency_count = 0 & wout_count = 0
    & dram_count = 0 & dfi_count = 0
    & (forall e: entry_t do entry[e].state = E_FREE endforall)
    & (forall w: way_t do !way[w].filling endforall)
    & (forall c: cw_t do !host_read[c] endforall);
end;

startstate "clean"
begin
  undefine way;
  for w: way_t do
    clear_way(w);
  endfor;
  undefine victim;
  victim.busy := false;
  undefine slot;
  slot.busy := false;
  undefine creq;
  creq_count := 0;
  undefine entry;
  for e: entry_t do
    entry[e].state := E_FREE;
  endfor;
  undefine residency;
  residency_count := 0;
  undefine row;
  for r: row_t do
    row[r].owner := R_FREE;
  endfor;
  undefine wout;
  wout_count := 0;
  draining := false;
  undefine dram_queue;
  dram_count := 0;
  undefine dfi;
  dfi_count := 0;
  for c: cw_t do
    dram_data[c] := 0;
    dram_bad[c] := false;
    dram_check[c] := 0;
    golden[c] := 0;
    known[c] := FULL;
    host_read[c] := false;
    open_writes[c] := 0;
  endfor;
  writes_left := WRITES;
  reads_left := READS;
  flush_left := 1;
end;

-- codeword 0 starts with more errors than the code corrects
startstate "uncorrectable codeword"
begin
  undefine way;
  for w: way_t do
    clear_way(w);
  endfor;
  undefine victim;
  victim.busy := false;
  undefine slot;
  slot.busy := false;
  undefine creq;
  creq_count := 0;
  undefine entry;
  for e: entry_t do
    entry[e].state := E_FREE;
  endfor;
  undefine residency;
  residency_count := 0;
  undefine row;
  for r: row_t do
    row[r].owner := R_FREE;
  endfor;
  undefine wout;
  wout_count := 0;
  draining := false;
  undefine dram_queue;
  dram_count := 0;
  undefine dfi;
  dfi_count := 0;
  for c: cw_t do
    dram_data[c] := 0;
    dram_bad[c] := false;
    dram_check[c] := 0;
    golden[c] := 0;
    known[c] := FULL;
    host_read[c] := false;
    open_writes[c] := 0;
  endfor;
  writes_left := WRITES;
  reads_left := READS;
  flush_left := 1;
  undefine dram_data[0];
  dram_bad[0] := true;
  known[0] := 0;
end;

-- a write inverts every group that it enables, so that stale data always differs from the
-- latest write
function next_data(c: cw_t; be: value_t): value_t;
var flipped: value_t;
begin
  flipped := FULL;
  if known[c] != 0 then
    flipped := merge(FULL, FULL - golden[c], known[c]);
  endif;
  return merge(0, flipped, be);
end;

-- host write
ruleset c: cw_t; be: 1..FULL do
  rule "host write"
    writes_left > 0 & !host_read[c] & open_writes[c] < OPEN_MAX & write_ready(c, be)
  ==>
  var e: 0..ENTRIES;
      r: 0..ROWS;
      w: 0..WAYS;
      d: value_t;
  begin
    d := next_data(c, be);
    e := open_entry(c);
    if e < ENTRIES then
      cover "write merges into an open entry" true;
      row[entry[e].row].data := merge(row[entry[e].row].data, d, be);
      entry[e].mask := merge(entry[e].mask, FULL, be);
      entry[e].count := entry[e].count + 1;
    elsif be = FULL then
      e := free_entry();
      r := free_row();
      w := find_way(line_of(c));
      if w = WAYS then
        w := victim_way(line_of(c), 1);
        take_way(w, line_of(c));
      endif;
      way[w].check[slice_of(c)] := d;
      way[w].valid[slice_of(c)] := true;
      way[w].dirty[slice_of(c)] := true;
      entry[e].state := E_CLOSED;
      entry[e].cw := c;
      entry[e].mask := be;
      entry[e].count := 1;
      entry[e].row := r;
      entry[e].resident := false;
      row[r].owner := R_QUEUED;
      row[r].cw := c;
      row[r].data := d;
      row[r].drop := false;
      push_wout(r, 1, e);
    else
      e := free_entry();
      r := free_row();
      entry[e].state := E_RES;
      entry[e].cw := c;
      entry[e].mask := be;
      entry[e].count := 1;
      entry[e].row := r;
      entry[e].resident := false;
      row[r].owner := R_ENTRY;
      row[r].cw := c;
      row[r].data := d;
      row[r].drop := false;
      residency[residency_count] := e;
      residency_count := residency_count + 1;
    endif;

    open_writes[c] := open_writes[c] + 1;
    writes_left := writes_left - 1;
    if known[c] = 0 then
      golden[c] := d;
    else
      golden[c] := merge(golden[c], d, be);
    endif;
    known[c] := merge(known[c], FULL, be);
  end;
endruleset;

rule "flush packet"
  flush_left > 0 & !draining
==>
begin
  flush_left := 0;
  draining := true;
end;

-- host read, after every write to the codeword has ended
ruleset c: cw_t do
  rule "host read"
    reads_left > 0 & open_writes[c] = 0 & !host_read[c] & dram_count < DRAM_DEPTH
  ==>
  begin
    host_read[c] := true;
    reads_left := reads_left - 1;
    push_op(Q_HOST, c, 0, 0, 0);
  end;
endruleset;

-- residency of the oldest new entry
rule "residency hit"
  residency_count > 0
  & find_way(line_of(entry[residency[0]].cw)) < WAYS
  & (way[find_way(line_of(entry[residency[0]].cw))].valid[slice_of(entry[residency[0]].cw)]
     | (way[find_way(line_of(entry[residency[0]].cw))].filling & !fill_pending(line_of(entry[residency[0]].cw))))
==>
var w: way_t;
begin
  w := find_way(line_of(entry[residency[0]].cw));
  way[w].dirty[slice_of(entry[residency[0]].cw)] := true;
  entry[residency[0]].state := E_REQ;
  entry[residency[0]].resident := true;
  for i: 0..ENTRIES-1 do
    if i + 1 < residency_count then
      residency[i] := residency[i + 1];
    endif;
  endfor;
  undefine residency[residency_count - 1];
  residency_count := residency_count - 1;
end;

rule "residency fill into present line"
  residency_count > 0
  & find_way(line_of(entry[residency[0]].cw)) < WAYS
  & !way[find_way(line_of(entry[residency[0]].cw))].valid[slice_of(entry[residency[0]].cw)]
  & !way[find_way(line_of(entry[residency[0]].cw))].filling
  & creq_count < CACHE_DEPTH
==>
begin
  start_fill(find_way(line_of(entry[residency[0]].cw)), line_of(entry[residency[0]].cw));
end;

rule "residency fill with victim"
  residency_count > 0
  & find_way(line_of(entry[residency[0]].cw)) = WAYS
  & victim_way(line_of(entry[residency[0]].cw), 2) < WAYS
==>
var w: way_t;
    l: line_t;
begin
  l := line_of(entry[residency[0]].cw);
  w := victim_way(l, 2);
  take_way(w, l);
  start_fill(w, l);
end;

-- held host fill
rule "fill slot served"
  slot.busy & find_way(slot.line) < WAYS
  & (way[find_way(slot.line)].filling | way[find_way(slot.line)].valid[slot.slice])
==>
begin
  undefine slot;
  slot.busy := false;
end;

rule "fill slot into present line"
  slot.busy & find_way(slot.line) < WAYS
  & !way[find_way(slot.line)].filling & !way[find_way(slot.line)].valid[slot.slice]
  & creq_count < CACHE_DEPTH
==>
var w: way_t;
begin
  w := find_way(slot.line);
  start_fill(w, slot.line);
  way[w].host_fill := true;
  way[w].resv_slice := slot.slice;
  undefine slot;
  slot.busy := false;
end;

rule "fill slot with victim"
  slot.busy & find_way(slot.line) = WAYS & victim_way(slot.line, 2) < WAYS
==>
var w: way_t;
begin
  w := victim_way(slot.line, 2);
  take_way(w, slot.line);
  start_fill(w, slot.line);
  way[w].host_fill := true;
  way[w].resv_slice := slot.slice;
  undefine slot;
  slot.busy := false;
end;

ruleset w: way_t do
  rule "reservation timeout"
    way[w].reserved
  ==>
  begin
    way[w].reserved := false;
    undefine way[w].resv_slice;
  end;

  -- A pinned line is written back only after its entries have ended. A resident slice write sets no dirty
  -- bit, so a write-back between the grant and the slice write would leave the new slice clean.
  rule "drain write-back"
    draining & any_dirty(w) & !way[w].filling & !pinned(w) & !victim.busy & creq_count < CACHE_DEPTH
  ==>
  begin
    victim.busy := true;
    victim.line := way[w].line;
    for s: slice_t do
      victim.dirty[s] := way[w].dirty[s];
      if way[w].dirty[s] then
        victim.check[s] := way[w].check[s];
      endif;
      way[w].dirty[s] := false;
    endfor;
    push_creq(C_CHECK, way[w].line);
  end;
endruleset;

rule "drain end"
  draining & !slot.busy & !victim.busy & creq_count = 0 & residency_count = 0 & wout_count = 0
  & (forall e: entry_t do entry[e].state = E_FREE endforall)
  & (forall r: row_t do row[r].owner = R_FREE endforall)
  & (forall w: way_t do !way[w].filling & !any_dirty(w) endforall)
==>
begin
  for w: way_t do
    clear_way(w);
  endfor;
  draining := false;
end;

-- memory requests accepted by the front end
rule "front end takes cache request"
  creq_count > 0 & dram_count < DRAM_DEPTH
==>
begin
  if creq[0].op = C_FILL then
    push_op(Q_FILL, 0, creq[0].line, 0, 0);
  else
    push_op(Q_CHECK, 0, creq[0].line, 0, 0);
  endif;
  for i: 0..CACHE_DEPTH-1 do
    if i + 1 < creq_count then
      creq[i] := creq[i + 1];
    endif;
  endfor;
  undefine creq[creq_count - 1];
  creq_count := creq_count - 1;
end;

ruleset e: entry_t do
  rule "front end takes RD_OLD"
    entry[e].state = E_REQ & dram_count < DRAM_DEPTH
  ==>
  begin
    push_op(Q_OLD, entry[e].cw, 0, e, 0);
    entry[e].state := E_OLD;
  end;
endruleset;

rule "front end takes WR_DATA"
  wout_count > 0 & dram_count < DRAM_DEPTH
==>
var r: row_t;
    c: cw_t;
begin
  r := wout[0].row;
  c := row[r].cw;
  assert wout[0].count >= 1 "WR_DATA with a count of zero";
  assert open_writes[c] >= wout[0].count "WR_DATA ends more writes than were accepted";
  open_writes[c] := open_writes[c] - wout[0].count;
  assert row[r].owner = R_QUEUED "WR_DATA for a row that is not queued";
  row[r].owner := R_PULL;
  push_op(Q_DATA, c, 0, 0, r);
  assert entry[wout[0].entry].state = E_CLOSED "WR_DATA closes an entry that is not closed";
  free_entry_record(wout[0].entry);
  for i: 0..ROWS-1 do
    if i + 1 < wout_count then
      wout[i] := wout[i + 1];
    endif;
  endfor;
  undefine wout[wout_count - 1];
  wout_count := wout_count - 1;
end;

-- front end runs one queued access; same address and engine reads stay in order
ruleset i: 0..DRAM_DEPTH-1 do
  rule "dram access"
    i < dram_count & may_run(i)
    & (dfi_count < DFI_DEPTH | dram_queue[i].kind = Q_DATA | dram_queue[i].kind = Q_CHECK)
  ==>
  var r: row_t;
      l: line_t;
  begin
    switch dram_queue[i].kind
    case Q_HOST:
      push_beat(B_HOST, dram_queue[i].cw, 0, 0);
    case Q_OLD:
      push_beat(B_OLD, dram_queue[i].cw, 0, dram_queue[i].entry);
    case Q_FILL:
      push_beat(B_FILL, 0, dram_queue[i].line, 0);
    case Q_DATA:
      r := dram_queue[i].row;
      assert row[r].owner = R_PULL "pull of a row with no accepted WR_DATA";
      if !row[r].drop then
        dram_data[row[r].cw] := row[r].data;
        dram_bad[row[r].cw] := false;
      endif;
      undefine row[r];
      row[r].owner := R_FREE;
    case Q_CHECK:
      l := dram_queue[i].line;
      assert victim.busy & victim.line = l "pull of WR_CHECK with no victim";
      for s: slice_t do
        if victim.dirty[s] then
          if known[l * SLICES + s] = 0 then
            cover "dropped codeword's slice written back" true;
            assert victim.check[s] = dram_check[l * SLICES + s] "write-back changes the slice of an uncorrectable codeword";
          endif;
          dram_check[l * SLICES + s] := victim.check[s];
        endif;
      endfor;
      undefine victim;
      victim.busy := false;
    endswitch;
    for j: 0..DRAM_DEPTH-1 do
      if j >= i & j + 1 < dram_count then
        dram_queue[j] := dram_queue[j + 1];
      endif;
    endfor;
    undefine dram_queue[dram_count - 1];
    dram_count := dram_count - 1;
  end;
endruleset;

-- engine takes the next DFI read beat
rule "dfi beat"
  dfi_count > 0
==>
var c: cw_t;
    l: line_t;
    s: slice_t;
    w: 0..WAYS;
    e: entry_t;
    r: row_t;
    merged: value_t;
begin
  switch dfi[0].kind
  case B_HOST:
    c := dfi[0].cw;
    l := line_of(c);
    s := slice_of(c);
    assert host_read[c] "HOST beat with no host read in flight";
    host_read[c] := false;
    w := find_way(l);
    if w < WAYS & way[w].valid[s] then
      if dfi[0].bad then
        assert known[c] != FULL "host read of an ended write is UNCORRECTABLE";
      else
        assert way[w].check[s] = dfi[0].data "host read decodes against a stale check slice";
        assert known[c] = FULL & dfi[0].data = golden[c] "host read returns other data than the last ended write";
      endif;
      if way[w].reserved then
        if way[w].resv_slice = s then
          cover "retried read clears its reservation" true;
          way[w].reserved := false;
          undefine way[w].resv_slice;
        endif;
      endif;
    else
      if !draining & !slot.busy then
        if w = WAYS then
          slot.busy := true;
          slot.line := l;
          slot.slice := s;
        elsif !way[w].filling then
          slot.busy := true;
          slot.line := l;
          slot.slice := s;
        endif;
      endif;
    endif;

  case B_OLD:
    c := dfi[0].cw;
    l := line_of(c);
    s := slice_of(c);
    e := dfi[0].entry;
    assert entry[e].state = E_OLD & entry[e].cw = c "OLD beat for no waiting entry";
    r := entry[e].row;
    w := find_way(l);
    assert w < WAYS "OLD beat misses the check line";
    assert way[w].valid[s] "OLD beat misses its check slice";
    if entry[e].mask = FULL then
      cover "full mask over an uncorrectable codeword" dfi[0].bad;
      merged := row[r].data;
    elsif dfi[0].bad then
      cover "partial write dropped" true;
      row[r].drop := true;
      known[c] := 0;
      undefine golden[c];
    else
      assert way[w].check[s] = dfi[0].data "old codeword disagrees with its check slice";
      merged := merge(dfi[0].data, row[r].data, entry[e].mask);
    endif;
    if !row[r].drop then
      assert entry[e].resident & way[w].dirty[s] "resident slice write finds its slice not dirty";
      row[r].data := merged;
      way[w].check[s] := merged;
    endif;
    row[r].owner := R_QUEUED;
    push_wout(r, entry[e].count, e);
    entry[e].state := E_CLOSED;

  case B_FILL:
    l := dfi[0].line;
    w := find_way(l);
    assert w < WAYS "FILL beat for a line that is not allocated";
    assert way[w].filling "FILL beat for a line with no fill in flight";
    for s2: slice_t do
      if has_cw(l, s2) & !way[w].valid[s2] then
        way[w].check[s2] := dfi[0].check[s2];
        way[w].valid[s2] := true;
      elsif has_cw(l, s2) & way[w].dirty[s2] then
        cover "fill keeps a newer slice" true;
      endif;
    endfor;
    way[w].filling := false;
    if way[w].host_fill then
      way[w].host_fill := false;
      way[w].reserved := true;
    endif;
  endswitch;

  for i: 0..DFI_DEPTH-1 do
    if i + 1 < dfi_count then
      dfi[i] := dfi[i + 1];
    endif;
  endfor;
  undefine dfi[dfi_count - 1];
  dfi_count := dfi_count - 1;
end;

-- ownership
invariant "row held by exactly its owner"
  forall r: row_t do
    (row[r].owner = R_ENTRY) =
      (exists e: entry_t do entry[e].state != E_FREE & entry[e].state != E_CLOSED & entry[e].row = r endexists)
    & (row[r].owner = R_QUEUED) = (exists i: 0..ROWS-1 do i < wout_count & wout[i].row = r endexists)
    & (row[r].owner = R_PULL) =
      (exists i: 0..DRAM_DEPTH-1 do i < dram_count & dram_queue[i].kind = Q_DATA & dram_queue[i].row = r endexists)
  endforall;

invariant "open entries within their places"
  open_count() <= OPEN_PLACES;

invariant "one open entry per codeword"
  forall e: entry_t do forall f: entry_t do
    e = f | entry[e].state = E_FREE | entry[f].state = E_FREE | entry[e].cw != entry[f].cw
    | (entry[e].state = E_CLOSED) != (entry[f].state = E_CLOSED)
  endforall endforall;

invariant "victim buffer matches its WR_CHECK"
  victim.busy =
    ((exists i: 0..CACHE_DEPTH-1 do i < creq_count & creq[i].op = C_CHECK endexists)
     | (exists i: 0..DRAM_DEPTH-1 do i < dram_count & dram_queue[i].kind = Q_CHECK endexists));

invariant "pending line stays resident"
  forall e: entry_t do
    entry[e].state != E_OLD
    | (find_way(line_of(entry[e].cw)) < WAYS
       & (way[find_way(line_of(entry[e].cw))].valid[slice_of(entry[e].cw)]
          | way[find_way(line_of(entry[e].cw))].filling))
  endforall;

-- data at rest
invariant "ended codeword is valid and current"
  forall c: cw_t do
    write_inside(c)
    | (known[c] = FULL & !dram_bad[c] & dram_data[c] = golden[c] & current_check(c) = dram_data[c])
    | (known[c] = 0 & dram_bad[c])
  endforall;

-- reachability
cover "host read hits" dfi_count > 0 & dfi[0].kind = B_HOST
  & find_way(line_of(dfi[0].cw)) < WAYS & way[find_way(line_of(dfi[0].cw))].valid[slice_of(dfi[0].cw)];
cover "host read misses" dfi_count > 0 & dfi[0].kind = B_HOST
  & (find_way(line_of(dfi[0].cw)) = WAYS | !way[find_way(line_of(dfi[0].cw))].valid[slice_of(dfi[0].cw)]);
cover "count limit holds a write" exists e: entry_t do entry[e].state != E_FREE & entry[e].count = COUNT_MAX endexists;
cover "closed entry holds a write" exists e: entry_t do entry[e].state = E_CLOSED endexists;
cover "two places: two open entries" open_count() = 2;
cover "one place: open place taken beside a closed entry" open_count() = OPEN_PLACES & exists e: entry_t do entry[e].state = E_CLOSED endexists;
cover "set: entry waits for a victim" residency_count > 0 & find_way(line_of(entry[residency[0]].cw)) = WAYS & victim_way(line_of(entry[residency[0]].cw), 2) = WAYS;
cover "set: host fill held without a victim" slot.busy & find_way(slot.line) = WAYS & victim_way(slot.line, 2) = WAYS;
cover "drain writes back" draining & victim.busy;

-- progress
-- the front end has a fixed budget of requests, so every run must end quiet. Only this rule is enabled
-- at the end, and a state in which nothing is enabled is a deadlock.
rule "finished"
  writes_left = 0 & reads_left = 0 & flush_left = 0 & quiet()
==>
begin
end;
