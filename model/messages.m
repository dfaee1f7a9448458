-- CONFIGURATION
-- The full product of tracker traffic and AHB handshake exceeds the run-time
-- bound, so the model is checked in two configurations that share every rule:
--   1  replies: shadow accesses, config and memory reads through the tracker,
--      timeouts, late replies, core and both-domain resets; firmware only
--      sets engine enable
--   2  handshake: AHB transfers of every kind with each reset alone and both,
--      shadow accesses, doorbells, moderation and posted writes; non-posted
--      requests only in the start state where the consumers never act
const
  CONFIG: 1;
  RESETS: 1;             -- 0 for the runs that check draining, below

-- SIZES
const
  ENTRIES: 2;            -- tracker entries
  SEQ_MOD: 4;            -- 2-bit sequence number
  FUNCS: 2;
  OUT_DEPTH: CONFIG;     -- outbound mailbox FIFO, 1 in configuration 1 and 2 in 2
  NOTE_DEPTH: CONFIG;    -- notification queue, likewise
  IN_DEPTH: 1;           -- inbound mailbox FIFO
  HELD_DEPTH: 1;         -- requests the cores work on, answered in order
  CPL_DEPTH: 1;          -- each completion queue

-- DESIGN SWITCHES
-- Each is 1 in the design as specified. The Makefile flips one at a time to
-- show that the property guarding it fails without it.
const
  SEQ_KEEP: 1;           -- sequence counter survives a core reset
  ARM_AFTER_TRANSFER: 1; -- after a transfer the core side arms only on a low synchronised request
  ARM_AFTER_RESET: 1;    -- and after a core reset
  FABRIC_WAITS: 1;       -- the fabric starts only while the synchronised acknowledge is low
  ERROR_AT_RESET: 1;     -- the fabric ends a waiting transfer with ERROR when it sees the core in
                         -- reset, and lowers its request
  HOLD_IN_RESET: 1;      -- the core starts no transfer while it sees the fabric in reset
  QUIET_FINISH: 1;       -- no acknowledge for a transfer if the request was seen low since it was
                         -- taken (0: always one, 2: none only if the request is low at the end)
  AHB_OVERTAKE: 1;       -- AHB table access takes ISSUE ahead of a host access
  PENDING_HW: 1;         -- the pending bit is kept by AHB writes to a queue row
  REARM_ERROR: 1;        -- a queue-row write that would post a notification and finds no
                         -- slot ends with ERROR, instead of holding ISSUE for a slot
  POSTED_ORDER: 1;       -- notifications and outbound messages keep issue order
  ORDER_BY_ISSUE: 1;     -- each waits for the other path's items issued before it, not for it to empty
  CORES_FLUSH: 1;        -- a reset of both domains also clears what the cores hold
  ALLOC_FREE: 1;         -- ISSUE allocates a free tracker entry only
  ENTRY_SEQ: 1;          -- the entry keeps the sequence number its message carries
  STRAY_DROP: 1;         -- a reply that matches no entry is dropped
  RESP_OKAY: 1;          -- a performed transfer writes OKAY into the response register
  ALIAS_STRICT: 0;       -- 1 flags every stale reply that matches, even after a full wrap

type
  entry_t: scalarset(ENTRIES);
  func_t: scalarset(FUNCS);
  seq_t: 0..SEQ_MOD-1;
  bit_t: 0..1;

  kind_t: enum { SHADOW, DOORBELL, DOORBELL_PLAIN, CFG, MEMRD, MEMWR };  -- CFG and MEMRD take the mailbox
  ahb_kind_t: enum { CSR, TABLE, QREAD, REARM };
  item_t: enum { ITEM_MSG, ITEM_NOTE };

  request_t: record                  -- an outstanding non-posted mailbox request
    entry: entry_t;
    seq: seq_t;
    func: func_t;
    live: boolean;                   -- its tracker occupancy still stands
    wrapped: boolean;                -- the sequence counter has come back to its number
  end;

  message_t: record
    posted: boolean;
    request: request_t;              -- undefined when posted
    ahead: 0..NOTE_DEPTH;            -- notifications issued before it, not yet taken
  end;

  note_t: record
    ahead: 0..OUT_DEPTH;             -- outbound messages issued before it, not yet taken
  end;

  entry_state_t: record
    busy: boolean;
    seq: seq_t;
    func: func_t;
    kind: kind_t;
  end;

var
  -- host side and ISSUE
  issue_valid: boolean;
  issue_kind: kind_t;
  issue_func: func_t;
  enable: boolean;

  -- tracker
  tracker: array [entry_t] of entry_state_t;
  seq_counter: seq_t;

  -- mailbox
  out_fifo: array [0..OUT_DEPTH-1] of message_t;
  out_count: 0..OUT_DEPTH;
  held: array [0..HELD_DEPTH-1] of request_t;
  held_count: 0..HELD_DEPTH;
  late: request_t;                   -- a request the cores answer after its entry has ended
  late_valid: boolean;
  in_fifo: array [0..IN_DEPTH-1] of request_t;
  in_count: 0..IN_DEPTH;

  -- doorbell and moderation of one queue row, plus one unmoderated queue (DOORBELL_PLAIN)
  notes: array [0..NOTE_DEPTH-1] of note_t;
  note_count: 0..NOTE_DEPTH;
  armed: boolean;
  pending: boolean;
  held_back: boolean;                -- ghost: a doorbell was suppressed and not yet announced

  -- completion queues and arbiter
  pipe_cpl: 0..CPL_DEPTH;
  reply_cpl: 0..CPL_DEPTH;
  last_reply: boolean;

  -- issue order of posted items, ghost
  order: array [0..OUT_DEPTH+NOTE_DEPTH-1] of item_t;
  order_count: 0..OUT_DEPTH+NOTE_DEPTH;

  -- AHB fabric side
  f_reset: boolean;
  f_wait: boolean;                   -- the master waits for hreadyout
  f_req: bit_t;
  f_ack_seen: bit_t;                 -- acknowledge through its synchroniser
  f_down_seen: boolean;              -- core reset through the fabric's synchroniser
  hold_kind: ahb_kind_t;
  hold_pending: boolean;             -- write data of a re-arm: the pending bit
  fw_pending: boolean;               -- what the firmware last read of the pending bit

  -- AHB core side
  c_reset: boolean;
  c_req_seen: bit_t;                 -- request through its synchroniser
  c_fdown_seen: boolean;             -- fabric reset through the core's synchroniser
  c_armed: boolean;
  c_low_seen: boolean;               -- request seen low since the transfer was accepted
  c_ack: bit_t;
  c_busy: boolean;
  c_issue: boolean;                  -- waits for an ISSUE slot
  c_kind: ahb_kind_t;
  c_pending: boolean;
  c_err: boolean;                    -- response holding register
  c_rdata: boolean;

  -- AHB ghost, of the transfer in the holding registers
  g_done: 0..1;                      -- times it was performed
  g_refused: boolean;                -- the core ended it with ERROR
  g_hit: boolean;                    -- raised before or during a core reset
  g_old: boolean;                    -- the core works on an earlier transfer

  -- environment
  stalled: boolean;                  -- mailbox fabric, cores, endpoint, timeouts and resets never act
  resets_over: boolean;              -- no further reset comes

-- HELPERS

-- Called after the sequence counter has moved on.
procedure mark_wrapped();
begin
  for i := 0 to OUT_DEPTH-1 do
    if i < out_count & !out_fifo[i].posted then
      if out_fifo[i].request.seq = seq_counter then out_fifo[i].request.wrapped := true; endif;
    endif;
  end;
  for i := 0 to HELD_DEPTH-1 do
    if i < held_count then
      if held[i].seq = seq_counter then held[i].wrapped := true; endif;
    endif;
  end;
  if late_valid then
    if late.seq = seq_counter then late.wrapped := true; endif;
  endif;
  for i := 0 to IN_DEPTH-1 do
    if i < in_count then
      if in_fifo[i].seq = seq_counter then in_fifo[i].wrapped := true; endif;
    endif;
  end;
end;

-- The occupancy of entry e has ended, so every copy of its request still in
-- flight becomes stale.
procedure end_occupancy(e: entry_t);
begin
  for i := 0 to OUT_DEPTH-1 do
    if i < out_count & !out_fifo[i].posted then
      if out_fifo[i].request.entry = e then out_fifo[i].request.live := false; endif;
    endif;
  end;
  for i := 0 to HELD_DEPTH-1 do
    if i < held_count then
      if held[i].entry = e then held[i].live := false; endif;
    endif;
  end;
  for i := 0 to IN_DEPTH-1 do
    if i < in_count then
      if in_fifo[i].entry = e then in_fifo[i].live := false; endif;
    endif;
  end;
end;

procedure free_entry(e: entry_t);
begin
  end_occupancy(e);
  undefine tracker[e];
  tracker[e].busy := false;
end;

procedure order_push(k: item_t);
begin
  order[order_count] := k;
  order_count := order_count + 1;
end;

-- Remove the oldest item of kind k and check that nothing of the other kind
-- was issued before it.
procedure order_take(k: item_t);
var found: boolean;
begin
  found := false;
  for i := 0 to OUT_DEPTH+NOTE_DEPTH-1 do
    if !found & i < order_count then
      if order[i] = k then
        found := true;
        for j := 0 to OUT_DEPTH+NOTE_DEPTH-1 do
          if j >= i & j+1 < order_count then order[j] := order[j+1]; endif;
        end;
        undefine order[order_count-1];
        order_count := order_count - 1;
      else
        error "posted order: an item passed one of the other path issued before it";
      endif;
    endif;
  end;
end;

procedure push_message(m: message_t);
begin
  out_fifo[out_count] := m;
  out_fifo[out_count].ahead := note_count;
  out_count := out_count + 1;
  order_push(ITEM_MSG);
end;

procedure push_note();
begin
  notes[note_count].ahead := out_count;
  note_count := note_count + 1;
  order_push(ITEM_NOTE);
end;

-- A queue-row write from AHB that sets armed. As specified it holds ISSUE
-- until a notification slot is free. With REARM_ERROR it is refused only if it
-- would post a notification and no slot is free.
procedure rearm_write(data_pending: boolean; var performed: boolean);
var next_pending: boolean;
begin
  if PENDING_HW = 1 then next_pending := pending; else next_pending := data_pending; endif;
  if REARM_ERROR = 1 then
    performed := !(next_pending & note_count = NOTE_DEPTH);
  else
    performed := note_count < NOTE_DEPTH;
  endif;
  if performed then
    armed := true;
    pending := next_pending;
    if pending then
      push_note();
      armed := false;
      pending := false;
      held_back := false;
    endif;
  endif;
end;

procedure clear_core();
begin
  issue_valid := false;
  undefine issue_kind;
  undefine issue_func;
  enable := false;
  for e: entry_t do
    undefine tracker[e];
    tracker[e].busy := false;
  end;
  undefine out_fifo;
  out_count := 0;
  undefine in_fifo;
  in_count := 0;
  undefine notes;
  note_count := 0;
  undefine order;
  order_count := 0;
  pipe_cpl := 0;
  reply_cpl := 0;
  last_reply := false;
  c_busy := false;
  c_issue := false;
  undefine c_kind;
  undefine c_pending;
  for i := 0 to HELD_DEPTH-1 do
    if i < held_count then held[i].live := false; endif;
  end;
end;

function issue_resources_free(): boolean;
begin
  if !enable then
    return (issue_kind = DOORBELL | issue_kind = DOORBELL_PLAIN | issue_kind = MEMWR)
         | pipe_cpl < CPL_DEPTH;
  endif;
  switch issue_kind
  case SHADOW:
    return pipe_cpl < CPL_DEPTH;
  case DOORBELL, DOORBELL_PLAIN:
    return note_count < NOTE_DEPTH;
  case MEMWR:
    return out_count < OUT_DEPTH;
  case CFG, MEMRD:
    return out_count < OUT_DEPTH & exists e: entry_t do !tracker[e].busy end;
  endswitch;
end;

function inbound_matches(e: entry_t): boolean;
begin
  return in_count > 0 & tracker[e].busy & in_fifo[0].entry = e
       & in_fifo[0].seq = tracker[e].seq & in_fifo[0].func = tracker[e].func;
end;

-- All four levels low and both sides idle
function ahb_rest(): boolean;
begin
  return !f_wait & f_req = 0 & f_ack_seen = 0 & c_req_seen = 0 & c_ack = 0 & !c_busy;
end;

function quiet(): boolean;
begin
  return !issue_valid & out_count = 0 & in_count = 0 & held_count = 0 & !late_valid & note_count = 0
       & pipe_cpl = 0 & reply_cpl = 0 & (forall e: entry_t do !tracker[e].busy end) & ahb_rest();
end;

-- HOST REQUESTS

function host_kind_allowed(k: kind_t): boolean;
begin
  if CONFIG = 1 then
    return k = SHADOW | k = CFG | k = MEMRD;
  else
    return (k != CFG & k != MEMRD) | stalled;
  endif;
end;

ruleset k: kind_t; f: func_t do
  rule "host request"
    !c_reset & !issue_valid & host_kind_allowed(k)
  ==>
  begin
    issue_valid := true;
    issue_kind := k;
    if k = CFG | k = MEMRD then issue_func := f; endif;
  end;
end;

-- ISSUE

ruleset e: entry_t do
  rule "issue host access"
    !c_reset & issue_valid & issue_resources_free()
    & ((issue_kind != CFG & issue_kind != MEMRD) | !enable | !tracker[e].busy | ALLOC_FREE = 0)
  ==>
  var m: message_t;
  begin
    if !enable then
      if issue_kind = SHADOW | issue_kind = CFG | issue_kind = MEMRD then
        pipe_cpl := pipe_cpl + 1;
      endif;
    else
      switch issue_kind
      case SHADOW:
        pipe_cpl := pipe_cpl + 1;
      case DOORBELL:
        if armed then
          push_note();
          armed := false;
          pending := false;
          held_back := false;
        else
          pending := true;
          held_back := true;
        endif;
      case DOORBELL_PLAIN:
        push_note();
      case MEMWR:
        undefine m;
        m.posted := true;
        push_message(m);
      case CFG, MEMRD:
        tracker[e].busy := true;
        if ENTRY_SEQ = 1 then tracker[e].seq := seq_counter; else tracker[e].seq := 0; endif;
        tracker[e].func := issue_func;
        tracker[e].kind := issue_kind;
        undefine m;
        m.posted := false;
        m.request.entry := e;
        m.request.seq := seq_counter;
        m.request.func := issue_func;
        m.request.live := true;
        m.request.wrapped := false;
        push_message(m);
        seq_counter := (seq_counter + 1) % SEQ_MOD;
        mark_wrapped();
      endswitch;
    endif;
    issue_valid := false;
    undefine issue_kind;
    undefine issue_func;
  end;
end;

-- MAILBOX FABRIC AND CORES

rule "fabric takes outbound message"
  !stalled & out_count > 0
  & (POSTED_ORDER = 0 | (ORDER_BY_ISSUE = 1 & out_fifo[0].ahead = 0) | (ORDER_BY_ISSUE = 0 & note_count = 0))
  & (out_fifo[0].posted | held_count < HELD_DEPTH)
==>
begin
  order_take(ITEM_MSG);
  if !out_fifo[0].posted then
    held[held_count] := out_fifo[0].request;
    held_count := held_count + 1;
  endif;
  for i := 0 to OUT_DEPTH-1 do if i+1 < out_count then out_fifo[i] := out_fifo[i+1]; endif; end;
  undefine out_fifo[out_count-1];
  out_count := out_count - 1;
  for i := 0 to NOTE_DEPTH-1 do
    if i < note_count & notes[i].ahead > 0 then notes[i].ahead := notes[i].ahead - 1; endif;
  end;
end;

ruleset h: 0..HELD_DEPTH-1 do
  rule "core replies"
    !stalled & h < held_count & !c_reset & in_count < IN_DEPTH
  ==>
  begin
    in_fifo[in_count] := held[h];
    in_count := in_count + 1;
    for i := 0 to HELD_DEPTH-1 do if i >= h & i+1 < held_count then held[i] := held[i+1]; endif; end;
    undefine held[held_count-1];
    held_count := held_count - 1;
  end;
end;

rule "core sets a request aside"
  !stalled & held_count > 0 & !late_valid & !held[0].live
==>
begin
  late := held[0];
  late_valid := true;
  for i := 0 to HELD_DEPTH-1 do if i+1 < held_count then held[i] := held[i+1]; endif; end;
  undefine held[held_count-1];
  held_count := held_count - 1;
end;

rule "core sends late reply"
  !stalled & late_valid & !c_reset & in_count < IN_DEPTH
==>
begin
  in_fifo[in_count] := late;
  in_count := in_count + 1;
  undefine late;
  late_valid := false;
end;

-- The mailbox fabric keeps delivering while the core domain is in reset,
-- but mbox_in_ready is low then, so replies wait in the cores.

-- REPLY MATCH AND TIMEOUT

procedure pop_inbound();
begin
  for i := 0 to IN_DEPTH-1 do if i+1 < in_count then in_fifo[i] := in_fifo[i+1]; endif; end;
  undefine in_fifo[in_count-1];
  in_count := in_count - 1;
end;

ruleset e: entry_t do
  rule "reply completes entry"
    !c_reset & inbound_matches(e) & reply_cpl < CPL_DEPTH
  ==>
  begin
    if ALIAS_STRICT = 1 then
      assert in_fifo[0].live "stale reply matched a tracker entry";
    else
      assert in_fifo[0].live | in_fifo[0].wrapped
        "stale reply matched before the sequence number wrapped";
    endif;
    -- after an aliased match the real owner's reply becomes a stray
    pop_inbound();
    reply_cpl := reply_cpl + 1;
    free_entry(e);
  end;

  -- CRS for a config request, CA for a memory read
  rule "entry times out"
    !stalled & !c_reset & tracker[e].busy & !inbound_matches(e) & reply_cpl < CPL_DEPTH
  ==>
  begin
    reply_cpl := reply_cpl + 1;
    free_entry(e);
  end;
end;

rule "stray reply dropped"
  STRAY_DROP = 1 & !c_reset & in_count > 0 & !(exists e: entry_t do inbound_matches(e) end)
==>
begin
  pop_inbound();
end;

-- COMPLETION PORT

rule "endpoint takes completion"
  !stalled & (pipe_cpl > 0 | reply_cpl > 0)
==>
begin
  if pipe_cpl > 0 & (reply_cpl = 0 | last_reply) then
    pipe_cpl := pipe_cpl - 1;
    last_reply := false;
  else
    reply_cpl := reply_cpl - 1;
    last_reply := true;
  endif;
end;

-- NOTIFICATION PORT

rule "queue engine takes notification"
  note_count > 0
  & (POSTED_ORDER = 0 | (ORDER_BY_ISSUE = 1 & notes[0].ahead = 0) | (ORDER_BY_ISSUE = 0 & out_count = 0))
==>
begin
  order_take(ITEM_NOTE);
  for i := 0 to NOTE_DEPTH-1 do if i+1 < note_count then notes[i] := notes[i+1]; endif; end;
  undefine notes[note_count-1];
  note_count := note_count - 1;
  for i := 0 to OUT_DEPTH-1 do
    if i < out_count & out_fifo[i].ahead > 0 then out_fifo[i].ahead := out_fifo[i].ahead - 1; endif;
  end;
end;

-- The firmware's engine-enable write, in the configuration without a
-- modelled handshake.
rule "firmware enables engine"
  CONFIG = 1 & !c_reset & !enable
==>
begin
  enable := true;
end;

-- AHB FABRIC SIDE

-- With the core seen in reset a transfer ends with ERROR at once and nothing
-- crosses, so only the case where it crosses is a rule.
ruleset k: ahb_kind_t do
  rule "ahb transfer starts"
    CONFIG = 2 & !f_reset & !f_wait & f_req = 0 & (f_ack_seen = 0 | FABRIC_WAITS = 0) & !f_down_seen
    & (k = QREAD -> PENDING_HW = 0)
    & (k = REARM -> (PENDING_HW = 1 | !isundefined(fw_pending)))
  ==>
  begin
    hold_kind := k;
    if k = REARM & PENDING_HW = 0 then hold_pending := fw_pending; else undefine hold_pending; endif;
    g_done := 0;
    g_refused := false;
    g_hit := c_reset;
    if c_busy then g_old := true; endif;
    f_req := 1;
    f_wait := true;
  end;
end;

rule "fabric acknowledge synchroniser"
  f_ack_seen != c_ack
==>
begin
  f_ack_seen := c_ack;
end;

rule "fabric sees acknowledge"
  f_wait & f_ack_seen = 1
==>
begin
  if c_err then
    assert g_refused "ERROR for a transfer that the core did not refuse";
  else
    assert g_done = 1 "OKAY for a transfer not performed exactly once";
    if hold_kind = QREAD then fw_pending := c_rdata; endif;
  endif;
  f_wait := false;
  f_req := 0;
end;

-- A waiting transfer ends with ERROR in the cycle in which the core is first
-- seen in reset. The request stays low from then until the core is seen out
-- of reset, at least 10 ns, so the core sees it low first.
rule "fabric core-reset synchroniser"
  f_down_seen != c_reset & (c_reset | c_req_seen = f_req)
==>
begin
  f_down_seen := c_reset;
  if ERROR_AT_RESET = 1 & f_down_seen then
    f_wait := false;
    f_req := 0;
  endif;
end;

-- AHB CORE SIDE

-- The core acts on a low synchronised request in the next cycle, well before
-- the fabric can raise it again, so that step is taken with the change.
-- Without QUIET_FINISH the acknowledge of a transfer that ends after the
-- request was seen low is a pulse of any length (rule "core arms").
procedure arm_if_low();
begin
  if !c_reset & !c_busy & c_req_seen = 0 then
    c_ack := 0;
    c_armed := true;
  endif;
end;

rule "core request synchroniser"
  c_req_seen != f_req
==>
begin
  c_req_seen := f_req;
  if c_busy & f_req = 0 then c_low_seen := true; endif;
  arm_if_low();
end;

rule "core fabric-reset synchroniser"
  c_fdown_seen != f_reset
==>
begin
  c_fdown_seen := f_reset;
end;

rule "core arms"
  !c_reset & !c_busy & c_req_seen = 0 & (!c_armed | c_ack = 1)
==>
begin
  arm_if_low();
end;

procedure perform();
begin
  if RESP_OKAY = 1 then c_err := false; endif;
  if !g_old then
    assert !g_hit "AHB transfer performed after a core reset that it was raised before";
    assert g_done = 0 "AHB transfer performed twice";
    g_done := g_done + 1;
  endif;
end;

-- The core takes the holding registers into its own flops here.
rule "core accepts AHB transfer"
  !c_reset & c_armed & !c_busy & c_req_seen = 1 & (!c_fdown_seen | HOLD_IN_RESET = 0)
==>
begin
  c_armed := false;
  c_busy := true;
  g_old := false;
  c_kind := hold_kind;
  if hold_kind = REARM & PENDING_HW = 0 then c_pending := hold_pending; endif;
  if hold_kind = CSR then
    -- CSRs do not use the pipeline: the only CSR write modelled is engine enable
    perform();
    enable := true;
  else
    c_issue := true;
  endif;
end;

-- An AHB table access takes the next ISSUE slot, ahead of a host access that
-- may be waiting there.
rule "AHB access takes ISSUE"
  !c_reset & c_busy & c_issue & (!issue_valid | AHB_OVERTAKE = 1)
==>
var performed: boolean;
begin
  performed := true;
  switch c_kind
  case TABLE:
  case QREAD:
    c_rdata := pending;
  case REARM:
    rearm_write(c_pending, performed);
  endswitch;
  if performed then
    perform();
    c_issue := false;
  elsif REARM_ERROR = 1 then
    c_err := true;
    if !g_old then
      g_refused := true;
    endif;
    c_issue := false;
  endif;
end;

rule "core finishes AHB transfer"
  !c_reset & c_busy & !c_issue
==>
begin
  if QUIET_FINISH = 0 | (QUIET_FINISH = 1 & !c_low_seen) | (QUIET_FINISH = 2 & c_req_seen = 1) then
    c_ack := 1;
  elsif c_low_seen then
    c_armed := true;
  endif;
  c_low_seen := false;
  c_busy := false;
  if ARM_AFTER_TRANSFER = 0 then c_armed := true; endif;
  g_old := false;
  undefine c_kind;
  undefine c_pending;
end;

-- RESETS

rule "resets stop"
  CONFIG = 2 & !resets_over
==>
begin
  resets_over := true;
end;

-- A core reset abandons the transfer the core works on, lowers the
-- acknowledge and disarms. The response register is not reset.
rule "core reset asserted"
  CONFIG = 2 & !resets_over & !c_reset
==>
begin
  clear_core();
  c_low_seen := false;
  c_reset := true;
  if SEQ_KEEP = 0 then seq_counter := 0; endif;
  c_ack := 0;
  c_armed := false;
  g_old := false;
  g_hit := true;
end;

-- Each reset is held until the other domain has seen it.
rule "core reset released"
  c_reset & f_down_seen
==>
begin
  c_reset := false;
  if ARM_AFTER_RESET = 0 then c_armed := true; endif;
  arm_if_low();
end;

rule "fabric reset asserted"
  CONFIG = 2 & !resets_over & !f_reset
==>
begin
  f_reset := true;
  f_wait := false;
  f_req := 0;
  undefine fw_pending;
end;

-- The request that a fabric reset lowers stays low for at least 10 ns of the
-- reset, so the core sees it low before the reset ends.
rule "fabric reset released"
  f_reset & c_fdown_seen & c_req_seen = f_req
==>
begin
  f_reset := false;
end;

-- A reset of both domains: the core clears the sequence counter while it sees
-- the fabric in reset too.
rule "core clears sequence counter"
  c_reset & c_fdown_seen & seq_counter != 0
==>
begin
  seq_counter := 0;
end;

-- Without a modelled handshake nothing happens during a reset but replies
-- waiting in the cores, so each reset is one step in configuration 1.
rule "core reset, whole"
  RESETS = 1 & CONFIG = 1 & !stalled
==>
begin
  clear_core();
  if SEQ_KEEP = 0 then seq_counter := 0; endif;
end;

rule "reset of both domains, whole"
  RESETS = 1 & CONFIG = 1 & !stalled
==>
begin
  clear_core();
  seq_counter := 0;
  if CORES_FLUSH = 1 then
    undefine held;
    held_count := 0;
    undefine late;
    late_valid := false;
  endif;
end;

-- START

procedure initialise(may_stall: boolean; row_armed: boolean; row_pending: boolean);
begin
  undefine issue_kind;
  undefine issue_func;
  issue_valid := false;
  enable := false;
  for e: entry_t do
    undefine tracker[e];
    tracker[e].busy := false;
  end;
  seq_counter := 0;
  undefine out_fifo;
  out_count := 0;
  undefine held;
  held_count := 0;
  undefine late;
  late_valid := false;
  undefine in_fifo;
  in_count := 0;
  undefine notes;
  note_count := 0;
  armed := row_armed;
  pending := row_pending;
  held_back := false;
  pipe_cpl := 0;
  reply_cpl := 0;
  last_reply := false;
  undefine order;
  order_count := 0;
  f_reset := false;
  f_wait := false;
  f_req := 0;
  f_ack_seen := 0;
  f_down_seen := false;
  undefine hold_kind;
  undefine hold_pending;
  undefine fw_pending;
  c_reset := false;
  c_req_seen := 0;
  c_fdown_seen := false;
  c_armed := true;
  c_low_seen := false;
  c_ack := 0;
  c_busy := false;
  c_issue := false;
  undefine c_kind;
  undefine c_pending;
  c_err := false;
  undefine c_rdata;
  g_done := 1;
  g_refused := false;
  g_hit := false;
  g_old := false;
  stalled := may_stall;
  resets_over := RESETS = 0 | CONFIG = 1 | may_stall;
end;

startstate "consumers act"
begin
  initialise(false, true, false);
end;

-- The stalled start has no history, so it starts from any moderation state.
ruleset row_armed: boolean; row_pending: boolean do
  startstate "consumers never act"
  begin
    initialise(CONFIG = 2, row_armed, row_pending);
  end;
end;

-- PROPERTIES

function live_copies(e: entry_t): 0..OUT_DEPTH+HELD_DEPTH+IN_DEPTH;
var n: 0..OUT_DEPTH+HELD_DEPTH+IN_DEPTH;
begin
  n := 0;
  for i := 0 to OUT_DEPTH-1 do
    if i < out_count then
      if !out_fifo[i].posted then
        if out_fifo[i].request.live & out_fifo[i].request.entry = e then n := n + 1; endif;
      endif;
    endif;
  end;
  for i := 0 to HELD_DEPTH-1 do
    if i < held_count then
      if held[i].live & held[i].entry = e then n := n + 1; endif;
    endif;
  end;
  for i := 0 to IN_DEPTH-1 do
    if i < in_count then
      if in_fifo[i].live & in_fifo[i].entry = e then n := n + 1; endif;
    endif;
  end;
  return n;
end;

invariant "one owner per tracker entry"
  forall e: entry_t do
    (tracker[e].busy -> live_copies(e) = 1) & (!tracker[e].busy -> live_copies(e) = 0)
  end;

invariant "live request matches its entry"
  (forall i: 0..HELD_DEPTH-1 do
     i < held_count -> (held[i].live -> (tracker[held[i].entry].seq = held[i].seq
                                         & tracker[held[i].entry].func = held[i].func))
   end)
  & (forall i: 0..IN_DEPTH-1 do
     i < in_count -> (in_fifo[i].live -> (tracker[in_fifo[i].entry].seq = in_fifo[i].seq
                                         & tracker[in_fifo[i].entry].func = in_fifo[i].func))
   end);

invariant "suppressed doorbell stays pending"
  held_back -> pending;

-- Both are judged once resets have stopped, since a reset can always end a
-- transfer or clear the traffic. In configuration 1 a reset is one step and
-- draining is checked in the runs without resets.
liveness "AHB transfer completes"
  resets_over & ahb_rest();

liveness "traffic drains"
  (CONFIG = 1 & RESETS = 1) | stalled | (resets_over & quiet());
