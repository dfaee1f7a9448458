-- CONFIGURATION
-- All of it at once exceeds the run-time bound, so the model is checked in two
-- configurations that share every rule:
--   1  banks: two banks with data, port-conflict hold, bypass, byte merge
--      and AHB bank access; the descriptor and attribute tables do not
--      change, so requests enter ISSUE straight from the port
--   2  serialising and queue: IN, DESC and ISSUE with descriptor and
--      attribute writes and the re-read, one bank without data, and the queue
--      macro with data for doorbells and AHB queue writes
const
  CONFIG: 1;

-- SIZES
-- Rows of every macro, banks, and one-bit lanes of a word, so that a byte
-- merge is visible. The attribute table has one row per bank.
const
  ROWS: 2;
  BANKS: 3 - CONFIG;     -- 2 in configuration 1, 1 in 2
  LANES: 2;

-- DESIGN SWITCHES
-- Each is the design as planned. The Makefile changes one at a time to show
-- that the property guarding it fails without it.
const
  HOLD_DISTANCE: 1;      -- port-conflict compare against the access in RMW only
                         -- (0: no hold, 2: against WRITE too, as at distance two)
  BYPASS: 1;             -- next access to the same word takes the merged word
  REREAD: 1;             -- after a descriptor write, ISSUE and DESC read their rows again
  INTAKE_STOP: 1;        -- a pending serialising access stops intake
  ISSUE_STOP: 1;         -- and host issue, until its re-read has ended
  COMPARE_FULL: 1;       -- the bypass compare takes every address bit (bank and row, queue row)
  WRITE_BACK: 1;         -- the merged word is written at the edge after the read
  DRAIN_PAST_ISSUE: 1;   -- a serialising access waits for the stages past ISSUE only

type
  row_t: scalarset(ROWS);
  bank_t: scalarset(BANKS);
  lane_t: 0..LANES-1;
  word_t: array [lane_t] of boolean;
  mask_t: array [lane_t] of boolean;

  attr_t: enum { ATTR_RW, ATTR_W1C };    -- both lanes of a dword, for the smallest table
  macro_t: enum { M_BANK, M_QUEUE, M_NONE };

  op_t: enum {
    CFG_READ, CFG_WRITE, DOORBELL,        -- host
    AHB_BANK_READ, AHB_BANK_WRITE,        -- AHB through ISSUE
    AHB_QUEUE_WRITE,
    AHB_DESC_WRITE, AHB_ATTR_WRITE        -- AHB, serialising
  };

  access_t: record
    op: op_t;
    row: row_t;
    bank: bank_t;                        -- shadow dword, for bank and attribute accesses
    be: mask_t;                          -- host write enables, all ones written
    lane: lane_t;                        -- the AHB half
    bit: boolean;                        -- AHB write data of that half
    forward: boolean;                    -- descriptor as read for this request
  end;

  -- an access past ISSUE, with what it read
  issued_t: record
    op: op_t;
    macro: macro_t;
    row: row_t;
    bank: bank_t;
    writes: boolean;
    merged: word_t;                      -- word written at the next edge
  end;

  mode_t: enum { NORMAL, SERIAL_RMW, SERIAL_WRITE, REREAD_ISSUE, REREAD_DESC };

var
  -- tables
  bank: array [bank_t] of array [row_t] of word_t;
  queue: array [row_t] of boolean;
  desc: array [row_t] of boolean;        -- forward bit of the row's shadow dwords
  attr: array [bank_t] of attr_t;

  -- reference tables, in issue order
  ref_bank: array [bank_t] of array [row_t] of word_t;
  ref_queue: array [row_t] of boolean;

  -- AHB table access waiting in the core
  table_valid: boolean;
  table: access_t;
  serial_row: row_t;
  serial_bank: bank_t;
  serial_bit: boolean;
  serial_attr: attr_t;
  serial_op: op_t;

  -- stages
  in_valid: boolean;
  in_stage: access_t;
  desc_valid: boolean;
  desc_stage: access_t;
  issue_valid: boolean;
  issue_stage: access_t;
  rmw_valid: boolean;
  rmw_stage: issued_t;
  write_valid: boolean;
  write_stage: issued_t;                 -- kept for the distance-two hold only
  mode: mode_t;

  -- ghost
  conflict_hold: 0..2;                   -- consecutive port-conflict holds

-- HELPERS

function macro_of(a: access_t): macro_t;
begin
  switch a.op
  case CFG_READ, CFG_WRITE:
    if a.forward then return M_NONE; else return M_BANK; endif;
  case AHB_BANK_READ, AHB_BANK_WRITE:
    return M_BANK;
  case DOORBELL, AHB_QUEUE_WRITE:
    return M_QUEUE;
  else
    return M_NONE;
  endswitch;
end;

function writes_table(a: access_t): boolean;
begin
  return a.op = CFG_WRITE | a.op = AHB_BANK_WRITE | a.op = DOORBELL | a.op = AHB_QUEUE_WRITE;
end;

function is_serial(a: access_t): boolean;
begin
  return a.op = AHB_DESC_WRITE | a.op = AHB_ATTR_WRITE;
end;

-- Same macro as an issued access, and same word.
function same_macro(a: access_t; p: issued_t): boolean;
begin
  if macro_of(a) = M_NONE | macro_of(a) != p.macro then return false; endif;
  if p.macro = M_BANK then return a.bank = p.bank; endif;
  return true;
end;

function same_word(a: access_t; p: issued_t): boolean;
begin
  if COMPARE_FULL = 0 then
    if macro_of(a) = M_BANK & p.macro = M_BANK then return a.row = p.row; endif;
    return same_macro(a, p);
  endif;
  return same_macro(a, p) & a.row = p.row;
end;

-- The plan's hold: the next access to the macro that the access in RMW
-- writes at this edge, but another word. Arguments are the stages before it.
function conflict(a: access_t; in_rmw: boolean; r: issued_t; in_write: boolean; w: issued_t): boolean;
begin
  if HOLD_DISTANCE >= 1 & in_rmw then
    if r.writes & same_macro(a, r) & !same_word(a, r) then return true; endif;
  endif;
  if HOLD_DISTANCE = 2 & in_write then
    if w.writes & same_macro(a, w) then return true; endif;
  endif;
  return false;
end;

function merge_host(old: word_t; be: mask_t; mode: attr_t): word_t;
var w: word_t;
begin
  w := old;
  for l: lane_t do
    if be[l] then
      if mode = ATTR_RW then w[l] := true; else w[l] := false; endif;
    endif;
  end;
  return w;
end;

function merge_half(old: word_t; lane: lane_t; bit: boolean): word_t;
var w: word_t;
begin
  w := old;
  w[lane] := bit;
  return w;
end;

-- START

-- The attribute of each bank is fixed from the start in configuration 1.
ruleset first: attr_t; second: attr_t do
startstate
var i: 0..BANKS;
begin
  for b: bank_t do
    for r: row_t do
      for l: lane_t do
        bank[b][r][l] := false;
      end;
    end;
  end;
  i := 0;
  for b: bank_t do
    if i = 0 then attr[b] := first; else attr[b] := second; endif;
    i := i + 1;
  end;
  for r: row_t do
    queue[r] := false;
    desc[r] := false;
  end;
  ref_bank := bank;
  ref_queue := queue;
  table_valid := false;
  undefine table;
  undefine serial_row;
  undefine serial_bank;
  undefine serial_bit;
  undefine serial_attr;
  undefine serial_op;
  in_valid := false;
  undefine in_stage;
  desc_valid := false;
  undefine desc_stage;
  issue_valid := false;
  undefine issue_stage;
  rmw_valid := false;
  undefine rmw_stage;
  write_valid := false;
  undefine write_stage;
  mode := NORMAL;
  conflict_hold := 0;
end;
end;

-- HOST AND AHB INPUTS
-- A host request offered between two edges is taken at the next one, so the
-- rules below write IN directly. In configuration 1 they write ISSUE, which a
-- request then leaves one edge later at the earliest, as it would from DESC.
function intake_open(): boolean;
begin
  if CONFIG = 1 then return !issue_valid; endif;
  return !in_valid & mode = NORMAL & !(INTAKE_STOP = 1 & table_valid & is_serial(table));
end;

procedure accept(a: access_t);
begin
  if CONFIG = 1 then
    issue_stage := a;
    issue_stage.forward := false;
    issue_valid := true;
  else
    in_stage := a;
    in_valid := true;
  endif;
end;

function table_allowed(op: op_t): boolean;
begin
  if CONFIG = 1 then return op = AHB_BANK_READ | op = AHB_BANK_WRITE; endif;
  return op = AHB_DESC_WRITE | op = AHB_ATTR_WRITE | op = AHB_QUEUE_WRITE;
end;

ruleset r: row_t; b: bank_t; be0: boolean; be1: boolean do
  -- byte enables matter only where the banks hold data
  rule "host offers config write"
    intake_open() & (be0 | be1) & (CONFIG = 1 | (be0 & be1))
  ==>
  var a: access_t;
  begin
    undefine a;
    a.op := CFG_WRITE;
    a.row := r;
    a.bank := b;
    a.be[0] := be0;
    a.be[1] := be1;
    accept(a);
  end;
end;

ruleset r: row_t; b: bank_t do
  rule "host offers config read"
    intake_open()
  ==>
  var a: access_t;
  begin
    undefine a;
    a.op := CFG_READ;
    a.row := r;
    a.bank := b;
    accept(a);
  end;

  rule "AHB bank read arrives"
    !table_valid & table_allowed(AHB_BANK_READ)
  ==>
  begin
    undefine table;
    table.op := AHB_BANK_READ;
    table.row := r;
    table.bank := b;
    table.lane := 0;
    table_valid := true;
  end;
end;

ruleset r: row_t do
  rule "host offers doorbell"
    CONFIG = 2 & intake_open()
  ==>
  var a: access_t;
  begin
    undefine a;
    a.op := DOORBELL;
    a.row := r;
    accept(a);
  end;
end;

ruleset r: row_t; b: bank_t; d: boolean do
  rule "AHB bank write arrives"
    !table_valid & table_allowed(AHB_BANK_WRITE)
  ==>
  begin
    undefine table;
    table.op := AHB_BANK_WRITE;
    table.row := r;
    table.bank := b;
    table.lane := 1;
    table.bit := d;
    table_valid := true;
  end;
end;

ruleset r: row_t; d: boolean do
  rule "AHB queue write arrives"
    !table_valid & table_allowed(AHB_QUEUE_WRITE)
  ==>
  begin
    undefine table;
    table.op := AHB_QUEUE_WRITE;
    table.row := r;
    table.bit := d;
    table_valid := true;
  end;

  rule "AHB descriptor write arrives"
    !table_valid & table_allowed(AHB_DESC_WRITE)
  ==>
  begin
    undefine table;
    table.op := AHB_DESC_WRITE;
    table.row := r;
    table.bit := d;
    table_valid := true;
  end;
end;

ruleset b: bank_t; m: attr_t do
  rule "AHB attribute write arrives"
    !table_valid & table_allowed(AHB_ATTR_WRITE)
  ==>
  begin
    undefine table;
    table.op := AHB_ATTR_WRITE;
    table.bank := b;
    table.bit := (m = ATTR_W1C);
    table_valid := true;
  end;
end;

-- CLOCK EDGE
-- One rule is one rising edge of core_clk. Every stage moves from the values
-- before the edge. resource_hold stands for a tracker entry, FIFO space or
-- an output slot that is not free in this cycle.

ruleset resource_hold: boolean do
  rule "core_clk edge"
    true
  ==>
  var
    bank_read: array [bank_t] of boolean;
    bank_write: array [bank_t] of boolean;
    queue_read: boolean;
    queue_write: boolean;
    desc_read: 0..2;
    desc_write: boolean;
    attr_read: boolean;
    attr_write: boolean;
    serial_pending: boolean;
    candidate: access_t;
    candidate_valid: boolean;
    from_table: boolean;
    fire: boolean;
    held_conflict: boolean;
    next: issued_t;
    old: word_t;
    old_bit: boolean;
    issue_moves: boolean;
    desc_moves: boolean;
    in_moves: boolean;
    prior_rmw_valid: boolean;
    prior_rmw: issued_t;
    prior_write_valid: boolean;
    prior_write: issued_t;
    prior_mode: mode_t;
  begin
    for b: bank_t do
      bank_read[b] := false;
      bank_write[b] := false;
    end;
    queue_read := false;
    queue_write := false;
    desc_read := 0;
    desc_write := false;
    attr_read := false;
    attr_write := false;
    undefine next;
    undefine candidate;
    undefine prior_rmw;
    undefine prior_write;
    prior_rmw_valid := rmw_valid;
    if rmw_valid then prior_rmw := rmw_stage; endif;
    prior_mode := mode;
    prior_write_valid := write_valid;
    if write_valid then prior_write := write_stage; endif;

    -- WRITE: the access in RMW writes its macro
    if rmw_valid & rmw_stage.writes & WRITE_BACK = 1 then
      if rmw_stage.macro = M_BANK then
        bank[rmw_stage.bank][rmw_stage.row] := rmw_stage.merged;
        bank_write[rmw_stage.bank] := true;
      elsif rmw_stage.macro = M_QUEUE then
        queue[rmw_stage.row] := rmw_stage.merged[0];
        queue_write := true;
      endif;
    endif;
    -- the WRITE register matters only to the distance-two hold
    write_valid := rmw_valid & HOLD_DISTANCE = 2;
    if write_valid then write_stage := rmw_stage; else undefine write_stage; endif;
    rmw_valid := false;
    undefine rmw_stage;

    -- SERIALISED TABLE ACCESS
    serial_pending := table_valid & is_serial(table);
    switch prior_mode
    case SERIAL_RMW:
      if serial_op = AHB_DESC_WRITE then
        desc[serial_row] := serial_bit;
        desc_write := true;
      else
        attr[serial_bank] := serial_attr;
        attr_write := true;
      endif;
      mode := SERIAL_WRITE;
    case SERIAL_WRITE:
      if serial_op = AHB_DESC_WRITE & REREAD = 1 then mode := REREAD_ISSUE; else mode := NORMAL; endif;
      undefine serial_row;
      undefine serial_bank;
      undefine serial_bit;
      undefine serial_attr;
      undefine serial_op;
    case REREAD_ISSUE:
      if issue_valid then
        issue_stage.forward := desc[issue_stage.row];
        desc_read := desc_read + 1;
      endif;
      mode := REREAD_DESC;
    case REREAD_DESC:
      if desc_valid then
        desc_stage.forward := desc[desc_stage.row];
        desc_read := desc_read + 1;
      endif;
      mode := NORMAL;
    endswitch;

    -- ISSUE: a waiting AHB table access goes first
    fire := false;
    held_conflict := false;
    candidate_valid := false;
    from_table := false;
    if prior_mode = NORMAL | ISSUE_STOP = 0 then
      if table_valid & !is_serial(table) & prior_mode = NORMAL then
        candidate := table;
        candidate_valid := true;
        from_table := true;
      elsif issue_valid & !(serial_pending & ISSUE_STOP = 1) & !resource_hold then
        candidate := issue_stage;
        candidate_valid := true;
      endif;
    endif;
    if candidate_valid then
      if conflict(candidate, prior_rmw_valid, prior_rmw, prior_write_valid, prior_write) then
        held_conflict := true;
      else
        fire := true;
      endif;
    endif;

    -- R2: a candidate that follows a write to another macro is never held
    if candidate_valid & prior_rmw_valid then
      if prior_rmw.writes & !same_macro(candidate, prior_rmw) then
        assert fire "an access after a write to another macro was held";
      endif;
    endif;

    if fire then
      next.op := candidate.op;
      next.macro := macro_of(candidate);
      next.row := candidate.row;
      if next.macro = M_BANK then next.bank := candidate.bank; endif;
      next.writes := writes_table(candidate) & next.macro != M_NONE;

      -- descriptor as the reference sees it at issue
      if candidate.op = CFG_READ | candidate.op = CFG_WRITE then
        assert candidate.forward = desc[candidate.row] "request issued with a stale descriptor";
      endif;

      -- read or bypass, merge, and compare with the reference
      if next.macro = M_BANK then
        if BYPASS = 1 & prior_rmw_valid & same_word(candidate, prior_rmw) & prior_rmw.writes then
          old := prior_rmw.merged;
        else
          old := bank[candidate.bank][candidate.row];
          bank_read[candidate.bank] := true;
        endif;
        if CONFIG = 1 then
          assert old = ref_bank[candidate.bank][candidate.row] "bank word differs from acceptance order";
        endif;
        switch candidate.op
        case CFG_WRITE:
          next.merged := merge_host(old, candidate.be, attr[candidate.bank]);
          attr_read := true;
        case AHB_BANK_WRITE:
          next.merged := merge_half(old, candidate.lane, candidate.bit);
        else
          undefine next.merged;
        endswitch;
        if CONFIG = 2 then
          -- no data in this configuration
          undefine next.merged;
          for l: lane_t do next.merged[l] := false; end;
        endif;
        if next.writes then
          ref_bank[candidate.bank][candidate.row] := next.merged;
        endif;
      elsif next.macro = M_QUEUE then
        if BYPASS = 1 & prior_rmw_valid & same_word(candidate, prior_rmw) & prior_rmw.writes then
          old_bit := prior_rmw.merged[0];
        else
          old_bit := queue[candidate.row];
          queue_read := true;
        endif;
        assert old_bit = ref_queue[candidate.row] "queue row differs from acceptance order";
        -- a doorbell toggles the row, so its result depends on the one before
        undefine next.merged;
        if candidate.op = DOORBELL then
          next.merged[0] := !old_bit;
        else
          next.merged[0] := candidate.bit;
        endif;
        next.merged[1] := false;
        ref_queue[candidate.row] := next.merged[0];
      else
        undefine next.merged;
      endif;

      rmw_valid := true;
      rmw_stage := next;
      if from_table then
        table_valid := false;
        undefine table;
      endif;
    endif;

    if held_conflict then
      assert conflict_hold < 1 "port-conflict hold for more than one cycle";
      conflict_hold := conflict_hold + 1;
    else
      conflict_hold := 0;
    endif;

    -- serialising access starts once the stages past ISSUE are idle
    if prior_mode = NORMAL & serial_pending & !fire & !prior_rmw_valid
       & (DRAIN_PAST_ISSUE = 1 | !issue_valid) then
      serial_op := table.op;
      if table.op = AHB_DESC_WRITE then
        serial_row := table.row;
        serial_bit := table.bit;
        desc_read := desc_read + 1;
      else
        serial_bank := table.bank;
        if table.bit then serial_attr := ATTR_W1C; else serial_attr := ATTR_RW; endif;
        attr_read := true;
      endif;
      table_valid := false;
      undefine table;
      mode := SERIAL_RMW;
    endif;

    -- DESC to ISSUE, IN to DESC, intake
    issue_moves := fire & !from_table;
    desc_moves := false;
    in_moves := false;
    if CONFIG = 1 then
      if issue_moves then
        issue_valid := false;
        undefine issue_stage;
      endif;
    elsif desc_valid & (!issue_valid | issue_moves) & prior_mode = NORMAL & !(serial_pending & INTAKE_STOP = 1) then
      issue_valid := true;
      issue_stage := desc_stage;
      desc_valid := false;
      undefine desc_stage;
      desc_moves := true;
    elsif issue_moves then
      issue_valid := false;
      undefine issue_stage;
    endif;
    if CONFIG = 2 & in_valid & !desc_valid & prior_mode = NORMAL & !(serial_pending & INTAKE_STOP = 1) then
      desc_valid := true;
      desc_stage := in_stage;
      desc_stage.forward := desc[in_stage.row];
      desc_read := desc_read + 1;
      in_valid := false;
      undefine in_stage;
      in_moves := true;
    endif;

    -- one port per single-port macro and edge
    for b: bank_t do
      assert !(bank_read[b] & bank_write[b]) "bank read and written at one edge";
    end;
    assert !(queue_read & queue_write) "queue macro read and written at one edge";
    assert desc_read + (desc_write ? 1 : 0) <= 1 "descriptor macro used twice at one edge";
    assert !(attr_read & attr_write) "attribute macro read and written at one edge";
  end;
end;

-- PROPERTIES

invariant "tables match the reference when the pipeline is empty"
  (!rmw_valid) -> (forall b: bank_t do forall r: row_t do bank[b][r] = ref_bank[b][r] end end
                  & forall r: row_t do queue[r] = ref_queue[r] end);

liveness "pipeline drains"
  !in_valid & !desc_valid & !issue_valid & !rmw_valid & !table_valid & mode = NORMAL;
