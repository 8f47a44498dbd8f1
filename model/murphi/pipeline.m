-- codewords 0 and 1 are slices 3 and 4 of one check line, so each comes in its own fill beat
const
  CODEWORDS: 2;
  OPEN_PLACES: 1;
  ENTRIES: 2;
  ROWS: 3;
  COUNT_MAX: 2;
  DEPTH: 10;
  FE_DEPTH: 3;
  OPEN_MAX: 4;
  FULL: 3;
  WRITES: 3;
  READS: 1;
  BREACH: false;

type
  cw_t: 0..CODEWORDS-1;
  entry_t: 0..ENTRIES-1;
  row_t: 0..ROWS-1;
  value_t: 0..FULL;
  count_t: 0..COUNT_MAX;
  stage_t: 1..DEPTH;

  beat_kind: enum { B_NONE, B_HOST, B_OLD, B_FILL };
  beat_rec: record
    kind: beat_kind;
    cw: cw_t;
    entry: entry_t;
    data: value_t;
    bad: boolean;
    hit: boolean;
    check: value_t;
    inside: boolean;
    hazard: boolean;
  end;

  fill_state: enum { F_IDLE, F_REQ, F_WAIT };

  -- E_RES, E_REQ and E_OLD are open, E_READ, E_ENCODE and E_QUEUED closed
  entry_state: enum { E_FREE, E_RES, E_REQ, E_OLD, E_READ, E_ENCODE, E_QUEUED, E_RELEASE };
  entry_rec: record
    state: entry_state;
    cw: cw_t;
    mask: value_t;
    count: count_t;
    row: row_t;
    resident: boolean;
  end;

  row_rec: record
    used: boolean;
    cw: cw_t;
    data: value_t;
    drop: boolean;
  end;

  encoder_rec: record
    busy: boolean;
    entry: entry_t;
  end;

  op_kind: enum { Q_HOST, Q_OLD, Q_FILL, Q_DATA };
  op_rec: record
    kind: op_kind;
    cw: cw_t;
    entry: entry_t;
    row: row_t;
  end;

var
  dram_data: array [cw_t] of value_t;
  dram_bad: array [cw_t] of boolean;
  dram_check: array [cw_t] of value_t;
  golden: array [cw_t] of value_t;
  known: array [cw_t] of value_t;

  valid: array [cw_t] of boolean;
  dirty: array [cw_t] of boolean;
  check: array [cw_t] of value_t;
  fill: fill_state;
  pin_tail: boolean;

  entry: array [entry_t] of entry_rec;
  residency: array [0..ENTRIES-1] of entry_t;
  residency_count: 0..ENTRIES;
  row: array [row_t] of row_rec;
  wout: array [0..ENTRIES-1] of entry_t;
  wout_count: 0..ENTRIES;
  encoder: encoder_rec;
  readback: encoder_rec;
  pull_busy: boolean;
  pull_row: row_t;
  stage: array [stage_t] of beat_rec;

  fe: array [0..FE_DEPTH-1] of op_rec;
  fe_count: 0..FE_DEPTH;
  fill_second: boolean;
  host_read: array [cw_t] of boolean;
  read_breach: array [cw_t] of boolean;
  open_writes: array [cw_t] of 0..OPEN_MAX;
  writes_left: 0..WRITES;
  reads_left: 0..READS;
  parked: boolean;

function group(x: value_t; g: 0..1): 0..1;
begin
  return (x / (g + 1)) % 2;
end;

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

function next_data(c: cw_t; be: value_t): value_t;
var flipped: value_t;
begin
  flipped := FULL;
  if known[c] != 0 then
    flipped := merge(FULL, FULL - golden[c], known[c]);
  endif;
  return merge(0, flipped, be);
end;

-- table lookups
function is_open(e: entry_t): boolean;
begin
  return entry[e].state = E_RES | entry[e].state = E_REQ | entry[e].state = E_OLD;
end;

function is_closed(e: entry_t): boolean;
begin
  return entry[e].state = E_READ | entry[e].state = E_ENCODE | entry[e].state = E_QUEUED;
end;

function open_count(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if is_open(e) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function open_entry(c: cw_t): 0..ENTRIES;
var found: 0..ENTRIES;
begin
  found := ENTRIES;
  for e: entry_t do
    if is_open(e) & entry[e].cw = c then
      found := e;
    endif;
  endfor;
  return found;
end;

function closed_entry(c: cw_t): boolean;
begin
  return exists e: entry_t do is_closed(e) & entry[e].cw = c endexists;
end;

-- The HOST compare is made in cycle 1 and so must still see an entry in its release cycle, the one after
-- its WR_DATA was taken. A beat whose cycle 0 saw that WR_DATA taken would otherwise go unflagged.
function host_compare(c: cw_t): boolean;
begin
  return exists e: entry_t do entry[e].state != E_FREE & entry[e].cw = c endexists;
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
    if !row[r].used then
      found := r;
    endif;
  endfor;
  return found;
end;

-- store write port: an OLD merge in cycle 10 owns it, so a write that needs another row waits
function write_ready(c: cw_t; be: value_t): boolean;
var e: 0..ENTRIES;
    merging: boolean;
begin
  e := open_entry(c);
  merging := stage[DEPTH].kind = B_OLD;
  if e < ENTRIES then
    if merging then
      if entry[stage[DEPTH].entry].row != entry[e].row then
        return false;
      endif;
    endif;
    return entry[e].count < COUNT_MAX;
  endif;
  if closed_entry(c) | free_entry() = ENTRIES | free_row() = ROWS | merging then
    return false;
  endif;
  if be = FULL then
    return !readback.busy;
  endif;
  return open_count() < OPEN_PLACES;
end;

-- line state
function pinned(): boolean;
begin
  return pin_tail | exists e: entry_t do entry[e].state != E_FREE & entry[e].resident endexists;
end;

-- the controller evicts no line that is filling or pinned
function may_evict(): boolean;
begin
  return fill = F_IDLE & !pinned() & exists c: cw_t do valid[c] endexists;
end;

-- front end
function same_address(i: 0..FE_DEPTH-1; j: 0..FE_DEPTH-1): boolean;
begin
  if fe[i].kind = Q_FILL | fe[j].kind = Q_FILL then
    return false;
  endif;
  return fe[i].cw = fe[j].cw;
end;

function engine_read(k: op_kind): boolean;
begin
  return k = Q_OLD | k = Q_FILL;
end;

function may_run(i: 0..FE_DEPTH-1): boolean;
begin
  return i < fe_count & forall j: 0..FE_DEPTH-1 do
    j >= i | !(same_address(i, j) | (engine_read(fe[i].kind) & engine_read(fe[j].kind)))
  endforall;
end;

function may_deliver(i: 0..FE_DEPTH-1): boolean;
begin
  if fill_second then
    return i < fe_count & fe[i].kind = Q_FILL;
  endif;
  return may_run(i) & fe[i].kind != Q_DATA;
end;

procedure remove_op(i: 0..FE_DEPTH-1);
begin
  for j: 0..FE_DEPTH-1 do
    if j >= i & j + 1 < fe_count then
      fe[j] := fe[j + 1];
    endif;
  endfor;
  undefine fe[fe_count - 1];
  fe_count := fe_count - 1;
end;

procedure push_op(kind: op_kind; c: cw_t; e: entry_t; r: row_t);
begin
  assert fe_count < FE_DEPTH "front end queue overflow";
  undefine fe[fe_count];
  fe[fe_count].kind := kind;
  if kind != Q_FILL then
    fe[fe_count].cw := c;
  endif;
  if kind = Q_OLD then
    fe[fe_count].entry := e;
  endif;
  if kind = Q_DATA then
    fe[fe_count].row := r;
  endif;
  fe_count := fe_count + 1;
end;

procedure push_wout(e: entry_t);
begin
  assert entry[e].state = E_QUEUED "write-out of an entry that is not queued";
  wout[wout_count] := e;
  wout_count := wout_count + 1;
end;

function holders(r: row_t): 0..8;
var n: 0..8;
begin
  n := 0;
  for e: entry_t do
    if (is_open(e) | is_closed(e)) & entry[e].row = r then
      n := n + 1;
    endif;
  endfor;
  for i: 0..FE_DEPTH-1 do
    if i < fe_count & fe[i].kind = Q_DATA & fe[i].row = r then
      n := n + 1;
    endif;
  endfor;
  if pull_busy & pull_row = r then
    n := n + 1;
  endif;
  return n;
end;

function write_inside(c: cw_t): boolean;
begin
  return open_writes[c] > 0
    | (exists e: entry_t do entry[e].state != E_FREE & entry[e].cw = c endexists)
    | (exists r: row_t do row[r].used & row[r].cw = c endexists);
end;

function quiet(): boolean;
begin
  return residency_count = 0 & wout_count = 0 & !encoder.busy & !readback.busy & !pull_busy
    & fe_count = 0 & !fill_second & fill = F_IDLE & !pin_tail
    & (forall e: entry_t do entry[e].state = E_FREE endforall)
    & (forall k: stage_t do stage[k].kind = B_NONE endforall)
    & (forall c: cw_t do !host_read[c] endforall);
end;

procedure clear_state();
begin
  undefine entry;
  for e: entry_t do
    entry[e].state := E_FREE;
  endfor;
  undefine residency;
  residency_count := 0;
  undefine row;
  for r: row_t do
    row[r].used := false;
  endfor;
  undefine wout;
  wout_count := 0;
  undefine encoder;
  encoder.busy := false;
  undefine readback;
  readback.busy := false;
  pull_busy := false;
  undefine pull_row;
  undefine stage;
  for k: stage_t do
    stage[k].kind := B_NONE;
  endfor;
  undefine fe;
  fe_count := 0;
  fill_second := false;
  fill := F_IDLE;
  pin_tail := false;
  undefine read_breach;
  for c: cw_t do
    dram_data[c] := 0;
    dram_bad[c] := false;
    dram_check[c] := 0;
    golden[c] := 0;
    known[c] := FULL;
    host_read[c] := false;
    open_writes[c] := 0;
    valid[c] := false;
    dirty[c] := false;
  endfor;
  undefine check;
  writes_left := WRITES;
  reads_left := READS;
  parked := false;
end;

startstate "cold line"
begin
  clear_state();
end;

startstate "slice 3 resident"
begin
  clear_state();
  valid[0] := true;
  check[0] := 0;
end;

startstate "uncorrectable codeword, cold line"
begin
  clear_state();
  undefine dram_data[0];
  dram_bad[0] := true;
  known[0] := 0;
  undefine golden[0];
end;

-- one ck_mc cycle with the front end's choices
procedure clock(wc: 0..CODEWORDS; be: 1..FULL; dv: 0..FE_DEPTH; pl: 0..FE_DEPTH; mq: 0..ENTRIES+2; hr: 0..CODEWORDS);
var e: 0..ENTRIES;
    r: 0..ROWS;
    c: cw_t;
    d: value_t;
    res_waiting: boolean;
    res_valid: boolean;
    res_fill: fill_state;
    slice_write: boolean;
    slice_resident: boolean;
    slice_cw: cw_t;
    slice_value: value_t;
    store_writes: 0..2;
    store_row: row_t;
    arriving: beat_rec;
    arriving_inside: boolean;
    released: 0..CODEWORDS;
    first_removed: 0..FE_DEPTH;
    second_removed: 0..FE_DEPTH;
begin
  -- lookup in cycle 2 sees the line state of the start of the cycle
  if stage[2].kind = B_HOST | stage[2].kind = B_OLD then
    stage[2].hit := valid[stage[2].cw];
    if valid[stage[2].cw] then
      stage[2].check := check[stage[2].cw];
    endif;
    if stage[2].kind = B_OLD then
      assert valid[stage[2].cw] "OLD beat misses its check slice";
    endif;
  endif;

  -- host compare in cycle 1 against the table; a write taken in cycle 0 is already in it
  if stage[1].kind = B_HOST then
    stage[1].hazard := host_compare(stage[1].cw);
    assert !stage[1].inside | stage[1].hazard "HOST beat of a codeword with a write inside is not flagged";
    assert stage[1].inside | !stage[1].hazard "HOST beat flagged with no write inside";
    undefine stage[1].inside;
  endif;

  -- writes inside in the arriving beat's cycle 0, before this cycle's WR_DATA
  arriving_inside := false;
  if dv < FE_DEPTH then
    if fe[dv].kind = Q_HOST then
      arriving_inside := open_writes[fe[dv].cw] > 0;
    endif;
  endif;

  res_waiting := residency_count > 0;
  if res_waiting then
    res_valid := valid[entry[residency[0]].cw];
    res_fill := fill;
  endif;

  -- release a cycle after WR_DATA; a resident entry's line stays pinned one cycle more
  pin_tail := false;
  released := CODEWORDS;
  for f: entry_t do
    if entry[f].state = E_RELEASE then
      released := entry[f].cw;
      if entry[f].resident then
        pin_tail := true;
      endif;
      undefine entry[f];
      entry[f].state := E_FREE;
    endif;
  endfor;

  -- encoder output: slice write and write-out
  slice_write := false;
  if encoder.busy then
    e := encoder.entry;
    assert entry[e].state = E_ENCODE "encoder output for an entry that is not encoding";
    slice_write := true;
    slice_resident := entry[e].resident;
    slice_cw := entry[e].cw;
    slice_value := row[entry[e].row].data;
    entry[e].state := E_QUEUED;
    push_wout(e);
    undefine encoder;
    encoder.busy := false;
  endif;

  -- encoder input from a row read back in the last cycle
  if readback.busy then
    encoder := readback;
    undefine readback;
    readback.busy := false;
  endif;

  -- host write
  store_writes := 0;
  if wc < CODEWORDS then
    c := wc;
    d := next_data(c, be);
    e := open_entry(c);
    if e < ENTRIES then
      r := entry[e].row;
      row[r].data := merge(row[r].data, d, be);
      entry[e].mask := merge(entry[e].mask, FULL, be);
      entry[e].count := entry[e].count + 1;
    else
      cover "write takes an entry in the release cycle of its codeword's entry" released = c;
      e := free_entry();
      r := free_row();
      entry[e].cw := c;
      entry[e].mask := be;
      entry[e].count := 1;
      entry[e].row := r;
      entry[e].resident := false;
      row[r].used := true;
      row[r].cw := c;
      row[r].data := d;
      row[r].drop := false;
      if be = FULL then
        assert !encoder.busy "encoder taken twice";
        entry[e].state := E_ENCODE;
        encoder.busy := true;
        encoder.entry := e;
      else
        entry[e].state := E_RES;
        residency[residency_count] := e;
        residency_count := residency_count + 1;
      endif;
    endif;
    store_writes := 1;
    store_row := r;
    open_writes[c] := open_writes[c] + 1;
    writes_left := writes_left - 1;
    if known[c] = 0 then
      golden[c] := d;
    else
      golden[c] := merge(golden[c], d, be);
    endif;
    known[c] := merge(known[c], FULL, be);
  endif;

  -- old data merges in cycle 10, after a write to the same entry in this cycle, and closes the entry
  if stage[DEPTH].kind = B_OLD then
    e := stage[DEPTH].entry;
    assert entry[e].state = E_OLD & entry[e].cw = stage[DEPTH].cw "OLD beat for no waiting entry";
    r := entry[e].row;
    if store_writes = 1 then
      assert store_row = r "two store writes in one cycle";
    endif;
    store_writes := 1;
    if entry[e].mask = FULL then
      cover "full mask over an uncorrectable codeword" stage[DEPTH].bad;
      entry[e].state := E_READ;
    elsif stage[DEPTH].bad then
      row[r].drop := true;
      known[stage[DEPTH].cw] := 0;
      undefine golden[stage[DEPTH].cw];
      entry[e].state := E_QUEUED;
      push_wout(e);
    else
      assert stage[DEPTH].check = stage[DEPTH].data "old codeword disagrees with its check slice";
      row[r].data := merge(stage[DEPTH].data, row[r].data, entry[e].mask);
      entry[e].state := E_READ;
    endif;
    if wc < CODEWORDS then
      cover "write merges in the cycle of the old data" wc = stage[DEPTH].cw;
    endif;
  endif;

  -- host response in cycle 10; a flagged beat and an unseen breach of rule 1 have no defined data
  if stage[DEPTH].kind = B_HOST then
    c := stage[DEPTH].cw;
    assert host_read[c] "HOST beat with no host read in flight";
    if stage[DEPTH].hazard then
      cover "breach: closed entry flags a host read" closed_entry(c);
    elsif !read_breach[c] & stage[DEPTH].hit then
      if stage[DEPTH].bad then
        assert known[c] != FULL "host read of an ended write is UNCORRECTABLE";
      else
        assert stage[DEPTH].check = stage[DEPTH].data "host read decodes against a stale check slice";
        assert known[c] = FULL & stage[DEPTH].data = golden[c] "host read returns other data than the last ended write";
      endif;
    endif;
    host_read[c] := false;
    undefine read_breach[c];
  endif;

  -- RETRY decided in cycle 3 starts a fill
  if stage[3].kind = B_HOST then
    if !stage[3].hit & fill = F_IDLE then
      fill := F_REQ;
    endif;
  endif;

  -- store read port: a pull always wins, a read-back waits
  if pull_busy then
    r := pull_row;
    if !row[r].drop then
      dram_data[row[r].cw] := row[r].data;
      dram_bad[row[r].cw] := false;
    endif;
    undefine row[r];
    row[r].used := false;
    pull_busy := false;
    undefine pull_row;
  else
    for f: entry_t do
      if entry[f].state = E_READ & !readback.busy then
        entry[f].state := E_ENCODE;
        readback.busy := true;
        readback.entry := f;
      endif;
    endfor;
  endif;

  -- residency of the oldest new entry; the grant pins the line and marks the slice dirty
  if res_waiting then
    if res_valid | res_fill = F_WAIT then
      e := residency[0];
      entry[e].state := E_REQ;
      entry[e].resident := true;
      dirty[entry[e].cw] := true;
      for i: 0..ENTRIES-1 do
        if i + 1 < residency_count then
          residency[i] := residency[i + 1];
        endif;
      endfor;
      undefine residency[residency_count - 1];
      residency_count := residency_count - 1;
    elsif res_fill = F_IDLE & fill = F_IDLE then
      fill := F_REQ;
    endif;
  endif;

  -- memory request accepted by the front end
  if mq = 1 then
    fill := F_WAIT;
  elsif mq = 2 then
    e := wout[0];
    assert entry[e].state = E_QUEUED "WR_DATA for an entry that is not queued";
    c := entry[e].cw;
    r := entry[e].row;
    assert entry[e].count >= 1 "WR_DATA with a count of zero";
    assert open_writes[c] >= entry[e].count "WR_DATA ends more writes than were accepted";
    open_writes[c] := open_writes[c] - entry[e].count;
    entry[e].state := E_RELEASE;
    for i: 0..ENTRIES-1 do
      if i + 1 < wout_count then
        wout[i] := wout[i + 1];
      endif;
    endfor;
    undefine wout[wout_count - 1];
    wout_count := wout_count - 1;
  elsif mq >= 3 then
    entry[mq - 3].state := E_OLD;
  endif;

  -- front end: read beat, pull and queue changes
  undefine arriving;
  arriving.kind := B_NONE;
  first_removed := FE_DEPTH;
  second_removed := FE_DEPTH;
  if dv < FE_DEPTH then
    switch fe[dv].kind
    case Q_FILL:
      arriving.kind := B_FILL;
      if fill_second then
        arriving.cw := 1;
        fill_second := false;
        first_removed := dv;
      else
        arriving.cw := 0;
        fill_second := true;
      endif;
      arriving.data := dram_check[arriving.cw];
    else
      arriving.kind := fe[dv].kind = Q_HOST ? B_HOST : B_OLD;
      arriving.cw := fe[dv].cw;
      if fe[dv].kind = Q_OLD then
        arriving.entry := fe[dv].entry;
      else
        arriving.inside := arriving_inside;
      endif;
      arriving.bad := dram_bad[fe[dv].cw];
      if !dram_bad[fe[dv].cw] then
        arriving.data := dram_data[fe[dv].cw];
      endif;
      first_removed := dv;
    endswitch;
  endif;
  if pl < FE_DEPTH then
    pull_busy := true;
    pull_row := fe[pl].row;
    second_removed := pl;
  endif;
  if first_removed < FE_DEPTH & second_removed < FE_DEPTH & first_removed < second_removed then
    remove_op(second_removed);
    remove_op(first_removed);
  else
    if first_removed < FE_DEPTH then
      remove_op(first_removed);
    endif;
    if second_removed < FE_DEPTH then
      remove_op(second_removed);
    endif;
  endif;
  if mq = 1 then
    push_op(Q_FILL, 0, 0, 0);
  elsif mq = 2 then
    push_op(Q_DATA, c, 0, r);
  elsif mq >= 3 then
    push_op(Q_OLD, entry[mq - 3].cw, mq - 3, 0);
  endif;
  if hr < CODEWORDS then
    host_read[hr] := true;
    read_breach[hr] := open_writes[hr] > 0;
    reads_left := reads_left - 1;
    push_op(Q_HOST, hr, 0, 0);
  endif;

  -- fill beat installs in its cycle-2 slot; a slice written in the same cycle is newer
  if stage[2].kind = B_FILL then
    c := stage[2].cw;
    assert fill = F_WAIT "FILL beat with no fill in flight";
    if slice_write & slice_cw = c then
      cover "slice write meets the fill beat of its slice" true;
    elsif !valid[c] then
      check[c] := stage[2].data;
      valid[c] := true;
    endif;
    if c = 1 then
      fill := F_IDLE;
    endif;
  endif;

  -- a resident entry's slice write leaves the line state alone
  if slice_write then
    if slice_resident then
      assert valid[slice_cw] & dirty[slice_cw] "resident slice write finds its slice not valid and dirty";
      check[slice_cw] := slice_value;
    else
      check[slice_cw] := slice_value;
      valid[slice_cw] := true;
      dirty[slice_cw] := true;
    endif;
  endif;

  -- shift the read pipeline
  for k: stage_t do
    if DEPTH - k >= 1 then
      stage[DEPTH + 1 - k] := stage[DEPTH - k];
    endif;
  endfor;
  stage[1] := arriving;
end;

function first_pull(): 0..FE_DEPTH;
var found: 0..FE_DEPTH;
begin
  found := FE_DEPTH;
  for i: 0..FE_DEPTH-1 do
    if found = FE_DEPTH & may_run(i) then
      if fe[i].kind = Q_DATA then
        found := i;
      endif;
    endif;
  endfor;
  return found;
end;

-- One firing is one cycle. Its parameters are the front end's choices: a host write (w = wc * FULL + be - 1,
-- or CODEWORDS * FULL for none), a read beat on DFI (index into its queue, FE_DEPTH for none), a pull of
-- the oldest WR_DATA, the memory request it accepts (0 none, 1 RD_FILL, 2 WR_DATA, 3 + e RD_OLD of
-- entry e) and a host read to issue (CODEWORDS for none). A host read is issued only in a cycle with no
-- write and no accepted request, which loses no timing because it only joins the front end's queue. With
-- BREACH it may break the rule against reads of a codeword with a write inside the engine.
ruleset w: 0..CODEWORDS*FULL; dv: 0..FE_DEPTH; pull: boolean; mq: 0..ENTRIES+2; hr: 0..CODEWORDS do
  rule "cycle"
    (hr = CODEWORDS | w = CODEWORDS * FULL & mq = 0 & reads_left > 0 & !host_read[hr] & (BREACH | open_writes[hr] = 0))
    & (mq = 0
       | mq = 1 & fill = F_REQ
       | mq = 2 & wout_count > 0
       | mq >= 3 & entry[mq - 3].state = E_REQ)
    & fe_count + (mq > 0 ? 1 : 0) + (hr < CODEWORDS ? 1 : 0) <= FE_DEPTH
    & (dv = FE_DEPTH & !fill_second | dv < FE_DEPTH & may_deliver(dv))
    & (!pull | first_pull() < FE_DEPTH)
    & (w = CODEWORDS * FULL
       | (writes_left > 0 & !host_read[w / FULL] & open_writes[w / FULL] < OPEN_MAX
          & write_ready(w / FULL, w % FULL + 1)))
    & !(writes_left = 0 & reads_left = 0 & quiet())
  ==>
  begin
    clock(w / FULL, w % FULL + 1, dv, pull ? first_pull() : FE_DEPTH, mq, hr);
  end;
endruleset;

-- Eviction by the cache between two cycles, with its dirty slices written back at once. The WR_CHECK and
-- its order against a later RD_FILL are left to the message model.
rule "eviction"
  may_evict()
==>
begin
  for c: cw_t do
    if valid[c] & dirty[c] then
      if known[c] = 0 then
        cover "dropped codeword's slice written back" true;
        assert check[c] = dram_check[c] "write-back changes the slice of an uncorrectable codeword";
      endif;
      dram_check[c] := check[c];
    endif;
    valid[c] := false;
    dirty[c] := false;
  endfor;
  undefine check;
end;

rule "finished"
  writes_left = 0 & reads_left = 0 & quiet()
==>
begin
  parked := !parked;
end;

invariant "row held by exactly its owner"
  forall r: row_t do
    holders(r) <= 1 & row[r].used = (holders(r) = 1)
  endforall;

invariant "open entries within their places"
  open_count() <= OPEN_PLACES;

invariant "one open entry per codeword"
  forall e: entry_t do forall f: entry_t do
    e = f | !is_open(e) | !is_open(f) | entry[e].cw != entry[f].cw
  endforall endforall;

invariant "no open and closed entry for one codeword"
  forall e: entry_t do forall f: entry_t do
    !is_open(e) | !is_closed(f) | entry[e].cw != entry[f].cw
  endforall endforall;

invariant "ended codeword is valid and current"
  forall c: cw_t do
    write_inside(c)
    | (known[c] = FULL & !dram_bad[c] & dram_data[c] = golden[c]
       & (valid[c] ? check[c] : dram_check[c]) = dram_data[c])
    | (known[c] = 0 & dram_bad[c])
  endforall;

cover "fill keeps a newer slice" stage[2].kind = B_FILL & valid[stage[2].cw] & dirty[stage[2].cw];
cover "old data right behind the fill" stage[1].kind = B_OLD & stage[2].kind = B_FILL;
cover "count limit holds a write" exists e: entry_t do is_open(e) & entry[e].count = COUNT_MAX endexists;
cover "pull holds a read-back" pull_busy & (exists e: entry_t do entry[e].state = E_READ endexists);
cover "open entry beside a closed entry of another codeword"
  exists e: entry_t do exists f: entry_t do is_open(e) & is_closed(f) & entry[e].cw != entry[f].cw endexists endexists;
cover "two places: two open entries" open_count() = 2;
cover "line evicted while a write waits for residency" residency_count > 0 & !(exists c: cw_t do valid[c] endexists);
