-- Maia-MMB lookup pipeline model, one rule firing per clk_core cycle

-- The host answers every request once, in any order and after any delay.
-- Losses, generations and resets are the message model's part.

const
  LINES: 2;
  WAYS: 1;
  ENTRIES: 2;
  WCB_ENTRIES: 2;
  TICKETS: 2;
  PLACES: 2;
  BEATS: 2;
  WINDOW: 1;
  FILL_DEPTH: 2;
  PREFETCH_RESERVE: 0;

  -- the target's requests in one run
  READS: 3;
  WRITES: 2;

  -- bypasses the core chapter does not state; false brings back each counterexample
  VICTIM_SEES_A3_HIT: true;
  JOIN_KEEPS_SLOT: true;
  AFTER_CHECKS_LIVE: true;

  HOST_EVENTS: ENTRIES * BEATS + WCB_ENTRIES;

type
  Line: 0..LINES-1;
  Way: 0..WAYS-1;
  Entry: 0..ENTRIES-1;
  WcbEntry: 0..WCB_ENTRIES-1;
  Ticket: scalarset(TICKETS);
  Slot: scalarset(TICKETS);
  Place: 0..2*PLACES-1;
  Beat: 0..BEATS-1;
  Count: 0..TICKETS;
  Position: 0..TICKETS-1;
  FillCount: 0..FILL_DEPTH;
  FillPosition: 0..FILL_DEPTH-1;
  WcbCount: 0..WCB_ENTRIES;
  WcbPosition: 0..WCB_ENTRIES-1;

  -- a copy of a line against the watched write
  WriteData: enum {OLDER, WITH_WATCHED, NEWER};

  Kind: enum {IDLE, READ, WRITE, PREFETCH, TAG_WRITE};

  Decision: enum {HIT, ROB_HIT, JOIN, PARK, WAIT, ALLOCATE, RETRY, MERGE, WRITE_ALLOCATE, DROP};

  Request: record
    kind: Kind;
    reentry: boolean;
    place: Place;
    ticket: Ticket;
    line: Line;
    watch: boolean;
    entry: Entry;
  end;

  -- A2 holds what A1 read and compared
  A2Stage: record
    request: Request;
    tag: array[Way] of Line;
    tracker_match: array[Entry] of boolean;
    wcb_match: array[WcbEntry] of boolean;
  end;

  A3Stage: record
    request: Request;
    decision: Decision;
    entry: Entry;
    wcb_entry: WcbEntry;
    after: boolean;
    after_entry: WcbEntry;
    slot: Slot;
    way: Way;
    cache_hit: boolean;
    hit_prefetched: boolean;
    tracker_vector: array[Entry] of boolean;
  end;

  TicketKind: enum {TICKET_FREE, TICKET_PENDING, TICKET_HIT, TICKET_ROB};

  TicketEntry: record
    kind: TicketKind;
    line: Line;
    way: Way;
    slot: Slot;
    waiting: boolean;
  end;

  RobSlot: record
    used: boolean;
    owned: boolean;
    readers: Count;
    line: Line;
    complete: boolean;
    data: boolean;
  end;

  TrackerEntry: record
    live: boolean;
    line: Line;
    prefetch: boolean;
    slot: Slot;
    got: array[Beat] of boolean;
    stale: boolean;
    dropped: boolean;
    assigned: boolean;
    way: Way;
    queued: FillCount;
    data: boolean;
  end;

  WcbState: enum {WCB_FREE, WCB_OPEN, WCB_SENDING};

  WcbLine: record
    state: WcbState;
    line: Line;
    data: WriteData;
    after: boolean;
    after_entry: WcbEntry;
  end;

  Reason: enum {CREDIT, WCB_ACK, PREFETCH_FILL};

  QueuePlace: record
    valid: boolean;
    inflight: boolean;
    reason: Reason;
    entry: Entry;
    wcb_entry: WcbEntry;
    done: boolean;
    ticket: Ticket;
    line: Line;
  end;

var
  -- pipeline
  a1: Request;
  a2: A2Stage;
  a3: A3Stage;
  a4_allocate: boolean;
  a4_allocate_line: Line;
  a4_allocate_entry: Entry;
  a4_allocate_prefetch: boolean;
  a4_write: boolean;
  a4_write_line: Line;
  a4_write_entry: WcbEntry;
  a4_write_watch: boolean;
  bubble_reserved: boolean;
  reentry_inflight: boolean;
  slots_available: Count;
  freeze: boolean;

  -- cache
  tag: array[Way] of Line;
  valid: array[Way] of boolean;
  prefetched: array[Way] of boolean;
  content_line: array[Way] of Line;
  content_data: array[Way] of boolean;

  -- fill path
  fill_count: FillCount;
  fill_queue: array[FillPosition] of Entry;
  victim_step: 0..2;
  victim_entry: Entry;
  victim_blocked: array[Way] of boolean;

  -- tables
  tracker: array[Entry] of TrackerEntry;
  wcb: array[WcbEntry] of WcbLine;
  wcb_order_count: WcbCount;
  wcb_order: array[WcbPosition] of WcbEntry;
  rob: array[Slot] of RobSlot;
  tickets: array[Ticket] of TicketEntry;
  queue_count: Count;
  queue: array[Position] of Ticket;
  places: array[Place] of QueuePlace;
  prefetch_pending: boolean;
  prefetch_line: Line;

  -- target and host
  reads_left: 0..READS;
  writes_left: 0..WRITES;
  finished: boolean;
  expected_count: Count;
  expected_line: array[Position] of Line;
  expected_watched: array[Position] of boolean;
  memory: array[Line] of boolean;
  watch_armed: boolean;
  watch_line: Line;

-- Counts and flags

function watched(line: Line): boolean;
begin
  if watch_armed then
    return watch_line = line;
  end;
  return false;
end;

procedure copy_data(var target: boolean; var source: boolean);
begin
  if isundefined(source) then
    undefine target;
  else
    target := source;
  end;
end;

function all_beats(var got: array[Beat] of boolean): boolean;
begin
  for beat: Beat do
    if !got[beat] then
      return false;
    end;
  end;
  return true;
end;

function free_entries(): 0..ENTRIES;
var
  count: 0..ENTRIES;
begin
  count := 0;
  for e: Entry do
    if !tracker[e].live then
      count := count + 1;
    end;
  end;
  return count;
end;

-- a read tag is outstanding from allocation until its last beat
function outstanding(): 0..ENTRIES;
var
  count: 0..ENTRIES;
begin
  count := 0;
  for e: Entry do
    if tracker[e].live & !all_beats(tracker[e].got) then
      count := count + 1;
    end;
  end;
  return count;
end;

function credit_waiters(): 0..2*PLACES;
var
  count: 0..2*PLACES;
begin
  count := 0;
  for p: Place do
    if places[p].valid & places[p].reason = CREDIT then
      count := count + 1;
    end;
  end;
  return count;
end;

function wcb_free_count(): WcbCount;
var
  count: WcbCount;
begin
  count := 0;
  for w: WcbEntry do
    if wcb[w].state = WCB_FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

function free_places(first: Place): 0..PLACES;
var
  count: 0..PLACES;
begin
  count := 0;
  for p: Place do
    if p >= first & p < first + PLACES & !places[p].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function pinned(way: Way): boolean;
begin
  return exists k: Ticket do tickets[k].kind = TICKET_HIT & tickets[k].way = way end;
end;

function slot_readers(s: Slot): Count;
var
  count: Count;
begin
  count := 0;
  for k: Ticket do
    if tickets[k].kind = TICKET_ROB then
      if tickets[k].slot = s then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function tag_write_ready(e: Entry): boolean;
begin
  return tracker[e].live & all_beats(tracker[e].got) & tracker[e].queued = 0 & tracker[e].assigned
         & !tracker[e].stale & !tracker[e].dropped;
end;

function drop_ready(e: Entry): boolean;
begin
  return tracker[e].live & all_beats(tracker[e].got) & tracker[e].queued = 0
         & (tracker[e].stale | tracker[e].dropped);
end;

function place_ready(p: Place; credit_now: boolean): boolean;
begin
  if !places[p].valid | places[p].inflight then
    return false;
  end;
  if places[p].reason = CREDIT then
    return credit_now;
  end;
  return places[p].done;
end;

function any_waiting(): boolean;
begin
  return exists k: Ticket do tickets[k].kind != TICKET_FREE & tickets[k].waiting end;
end;

function first_read(var request: Request): boolean;
begin
  return request.kind = READ & !request.reentry;
end;

function read_ready(): boolean;
var
  undecided: 0..4;
  room_retry: 0..PLACES;
  room_replay: 0..PLACES;
begin
  if bubble_reserved | slots_available = 0 then
    return false;
  end;
  if !exists v: Ticket do tickets[v].kind = TICKET_FREE end then
    return false;
  end;
  undecided := 1;
  if first_read(a1) then
    undecided := undecided + 1;
  end;
  if first_read(a2.request) then
    undecided := undecided + 1;
  end;
  room_retry := free_places(0);
  room_replay := free_places(PLACES);
  if first_read(a3.request) then
    if a3.decision = WAIT | a3.decision = RETRY then
      room_retry := room_retry - 1;
    end;
    if a3.decision = PARK then
      room_replay := room_replay - 1;
    end;
  end;
  return room_retry >= undecided & room_replay >= undecided;
end;

-- the write path holds one write from AW to the end of its merge
function write_ready(): boolean;
begin
  return !bubble_reserved & wcb_free_count() > 0
         & a1.kind != WRITE & a2.request.kind != WRITE & a3.request.kind != WRITE & !a4_write;
end;

function head_ready(): boolean;
var
  k: Ticket;
begin
  if queue_count = 0 then
    return false;
  end;
  k := queue[0];
  if tickets[k].kind = TICKET_HIT then
    return true;
  end;
  if tickets[k].kind = TICKET_ROB then
    return rob[tickets[k].slot].complete;
  end;
  return false;
end;

procedure clear_request(var request: Request);
begin
  request.kind := IDLE;
  request.reentry := false;
  request.watch := false;
  undefine request.place;
  undefine request.ticket;
  undefine request.line;
  undefine request.entry;
end;

procedure clear_a2();
begin
  clear_request(a2.request);
  undefine a2.tag;
  undefine a2.tracker_match;
  undefine a2.wcb_match;
end;

procedure clear_a3();
begin
  clear_request(a3.request);
  undefine a3.decision;
  undefine a3.entry;
  undefine a3.wcb_entry;
  a3.after := false;
  undefine a3.after_entry;
  undefine a3.slot;
  undefine a3.way;
  a3.cache_hit := false;
  a3.hit_prefetched := false;
  undefine a3.tracker_vector;
end;

procedure free_entry(e: Entry);
begin
  tracker[e].live := false;
  undefine tracker[e].line;
  tracker[e].prefetch := false;
  undefine tracker[e].slot;
  undefine tracker[e].got;
  tracker[e].stale := false;
  tracker[e].dropped := false;
  tracker[e].assigned := false;
  undefine tracker[e].way;
  tracker[e].queued := 0;
  undefine tracker[e].data;
end;

procedure free_slot(s: Slot);
begin
  rob[s].used := false;
  rob[s].owned := false;
  rob[s].readers := 0;
  undefine rob[s].line;
  rob[s].complete := false;
  undefine rob[s].data;
end;

procedure free_place(p: Place);
begin
  places[p].valid := false;
  places[p].inflight := false;
  undefine places[p].reason;
  undefine places[p].entry;
  undefine places[p].wcb_entry;
  places[p].done := false;
  undefine places[p].ticket;
  undefine places[p].line;
end;

procedure free_wcb(w: WcbEntry);
begin
  wcb[w].state := WCB_FREE;
  undefine wcb[w].line;
  undefine wcb[w].data;
  wcb[w].after := false;
  undefine wcb[w].after_entry;
end;

-- Every copy of the line that exists when the watched write is taken is older
procedure arm_watch(line: Line);
begin
  watch_armed := true;
  watch_line := line;
  memory[line] := false;
  for w: Way do
    if !isundefined(content_line[w]) then
      if content_line[w] = line then
        content_data[w] := false;
      end;
    end;
  end;
  for e: Entry do
    if tracker[e].live then
      if tracker[e].line = line then
        tracker[e].data := false;
      end;
    end;
  end;
  for s: Slot do
    if rob[s].used then
      if rob[s].line = line then
        rob[s].data := false;
      end;
    end;
  end;
  for w: WcbEntry do
    if wcb[w].state != WCB_FREE then
      if wcb[w].line = line then
        wcb[w].data := OLDER;
      end;
    end;
  end;
end;

startstate "reset"
begin
  clear_request(a1);
  clear_a2();
  clear_a3();
  a4_allocate := false;
  undefine a4_allocate_line;
  undefine a4_allocate_entry;
  a4_allocate_prefetch := false;
  a4_write := false;
  undefine a4_write_line;
  undefine a4_write_entry;
  a4_write_watch := false;
  bubble_reserved := false;
  reentry_inflight := false;
  slots_available := TICKETS;
  freeze := false;

  undefine tag;
  for w: Way do
    valid[w] := false;
    prefetched[w] := false;
  end;
  undefine content_line;
  undefine content_data;

  fill_count := 0;
  undefine fill_queue;
  victim_step := 0;
  undefine victim_entry;
  undefine victim_blocked;

  for e: Entry do
    free_entry(e);
  end;
  for w: WcbEntry do
    free_wcb(w);
  end;
  wcb_order_count := 0;
  undefine wcb_order;
  for s: Slot do
    free_slot(s);
  end;
  for k: Ticket do
    tickets[k].kind := TICKET_FREE;
    undefine tickets[k].line;
    undefine tickets[k].way;
    undefine tickets[k].slot;
    tickets[k].waiting := false;
  end;
  queue_count := 0;
  undefine queue;
  for p: Place do
    free_place(p);
  end;
  prefetch_pending := false;
  undefine prefetch_line;

  reads_left := READS;
  writes_left := WRITES;
  finished := false;
  expected_count := 0;
  undefine expected_line;
  undefine expected_watched;
  undefine memory;
  watch_armed := false;
  undefine watch_line;
end;

-- One clk_core cycle
--
-- operation: 0 idle, 1..LINES read of line operation-1, then writes, then
-- watched writes. host: 0 idle, then one beat of one entry, then the
-- acknowledge of one WCB entry.
ruleset operation: 0..3*LINES; host: 0..HOST_EVENTS; take_r: boolean do
  rule "cycle"
    -- the target stops while freeze is high
    (freeze -> (operation = 0 & !take_r))
    & (operation > LINES -> !watch_armed | operation <= 2*LINES)
    & (host > 0 & host <= ENTRIES*BEATS
       -> (tracker[(host-1)/BEATS].live & !tracker[(host-1)/BEATS].got[(host-1)%BEATS]))
    & (host > ENTRIES*BEATS -> wcb[host-1-ENTRIES*BEATS].state = WCB_SENDING)
    & (operation >= 1 & operation <= LINES -> reads_left > 0 & read_ready())
    & (operation > LINES -> writes_left > 0 & write_ready())
    & (take_r -> head_ready())
  ==>
  var
    -- combinational values of this cycle
    credit_now: boolean;
    credit_ok: boolean;
    spare_ok: boolean;
    a3_allocating: boolean;
    a3_writing: boolean;
    a3_raise: boolean;
    a3_write_target: WcbEntry;
    tag_write_now: boolean;
    tag_write_entry: Entry;
    victim_now: boolean;
    victim_way: Way;
    fill_drop_now: boolean;
    retire_now: boolean;
    retire_entry: Entry;
    way_hit: array[Way] of boolean;
    cache_hit: boolean;
    hit_way: Way;
    hit_prefetched: boolean;
    tracker_any: boolean;
    tracker_entry: Entry;
    tracker_prefetch: boolean;
    tracker_complete: boolean;
    tracker_vector: array[Entry] of boolean;
    wcb_open: boolean;
    wcb_open_entry: WcbEntry;
    wcb_sending: boolean;
    wcb_sending_entry: WcbEntry;
    wcb_any: boolean;
    wcb_wait_entry: WcbEntry;
    decision: Decision;
    decision_after: boolean;
    tag_write_request: boolean;
    reentry_available: boolean;
    reentry_pick: Place;
    grant_tag_write: boolean;
    grant_reentry: boolean;
    grant_prefetch: boolean;
    bubble_request: boolean;
    next_a1: Request;
    read_taken: boolean;
    write_taken: boolean;
    line: Line;
    found: boolean;
    k: Ticket;
    s: Slot;
    e: Entry;
    w: WcbEntry;
    p: Place;
    beat: Beat;
    joined_slot: boolean;
    join_slot: Slot;
    data: boolean;
    allocated: boolean;
    allocated_entry: Entry;
    step_before: 0..2;
    slot_release: array[Slot] of boolean;
    next_a2: A2Stage;
    decision_slot: Slot;
    after_gone: boolean;
    blocked_next: array[Way] of boolean;
  begin
    -- Credit, with the allocation of A3 counted
    a3_allocating := (a3.request.kind = READ | a3.request.kind = PREFETCH) & a3.decision = ALLOCATE;
    a3_writing := a3.request.kind = WRITE;
    a3_raise := a3.request.kind = READ
                & (a3.decision = JOIN | a3.decision = PARK | a3.decision = WAIT
                   | a3.decision = ALLOCATE | a3.decision = RETRY);
    credit_now := free_entries() > 0 & outstanding() < WINDOW;
    if a3_allocating then
      credit_ok := free_entries() > 1 & outstanding() + 1 < WINDOW;
    else
      credit_ok := credit_now;
    end;
    spare_ok := free_entries() > PREFETCH_RESERVE + (a3_allocating ? 1 : 0) + credit_waiters()
                & outstanding() + PREFETCH_RESERVE + (a3_allocating ? 1 : 0) + credit_waiters() < WINDOW;

    -- WCB entry that a write at A3 merges into or allocates
    undefine a3_write_target;
    if a3_writing then
      if a3.decision = MERGE then
        a3_write_target := a3.wcb_entry;
      else
        found := false;
        for v: WcbEntry do
          if !found & wcb[v].state = WCB_FREE then
            found := true;
            a3_write_target := v;
          end;
        end;
        assert found "write reached A3 with no free WCB entry";
      end;
    end;

    -- Tag write in the A1 bubble, cancelled by a write of the line at A3
    tag_write_now := false;
    undefine tag_write_entry;
    if a1.kind = TAG_WRITE then
      e := a1.entry;
      if tag_write_ready(e) then
        tag_write_now := true;
        tag_write_entry := e;
        if a3_writing then
          if a3.tracker_vector[e] then
            tag_write_now := false;
          end;
        end;
      end;
    end;

    -- A1: tag read and match vectors, registered at the edge
    clear_request(next_a2.request);
    undefine next_a2.tag;
    undefine next_a2.tracker_match;
    undefine next_a2.wcb_match;
    if a1.kind = READ | a1.kind = WRITE | a1.kind = PREFETCH then
      next_a2.request := a1;
      next_a2.tag := tag;
      for v: Entry do
        next_a2.tracker_match[v] := false;
        if tracker[v].live & !tracker[v].stale then
          next_a2.tracker_match[v] := tracker[v].line = a1.line;
        end;
      end;
      for v: WcbEntry do
        next_a2.wcb_match[v] := false;
        if wcb[v].state != WCB_FREE then
          next_a2.wcb_match[v] := wcb[v].line = a1.line;
        end;
      end;
    end;

    -- Victim choice, second step: pins and other fills of this cycle
    undefine blocked_next;
    if victim_step = 1 then
      for v: Way do
        blocked_next[v] := pinned(v)
                           | exists u: Entry do u != victim_entry & tracker[u].live & tracker[u].assigned
                                                & tracker[u].way = v end;
        if VICTIM_SEES_A3_HIT & a3.request.kind = READ & a3.decision = HIT & a3.way = v then
          blocked_next[v] := true;
        end;
      end;
    end;

    -- Victim choice, third step
    victim_now := false;
    fill_drop_now := false;
    undefine victim_way;
    if victim_step = 2 then
      found := false;
      for v: Way do
        if !found & !victim_blocked[v] & !valid[v] then
          if !(VICTIM_SEES_A3_HIT & a3.request.kind = READ & a3.decision = HIT & a3.way = v) then
            found := true;
            victim_way := v;
          end;
        end;
      end;
      for v: Way do
        if !found & !victim_blocked[v] then
          if !(VICTIM_SEES_A3_HIT & a3.request.kind = READ & a3.decision = HIT & a3.way = v) then
            found := true;
            victim_way := v;
          end;
        end;
      end;
      victim_now := found;
      fill_drop_now := !found;
    end;

    -- One retirement a cycle, the tag write first
    retire_now := false;
    undefine retire_entry;
    if tag_write_now then
      retire_now := true;
      retire_entry := tag_write_entry;
    else
      for v: Entry do
        if !retire_now & drop_ready(v) then
          retire_now := true;
          retire_entry := v;
        end;
      end;
    end;

    -- A2: cache compare with the bypasses of this cycle
    cache_hit := false;
    undefine hit_way;
    hit_prefetched := false;
    if a2.request.kind != IDLE & a2.request.kind != TAG_WRITE then
      line := a2.request.line;
      for v: Way do
        way_hit[v] := false;
        if !isundefined(a2.tag[v]) then
          way_hit[v] := a2.tag[v] = line & valid[v];
        end;
        if victim_now & victim_way = v then
          way_hit[v] := false;
        end;
        if !cache_hit & way_hit[v] then
          cache_hit := true;
          hit_way := v;
          hit_prefetched := prefetched[v];
        end;
      end;
      if tag_write_now then
        if tracker[tag_write_entry].line = line then
          cache_hit := true;
          hit_way := tracker[tag_write_entry].way;
          hit_prefetched := tracker[tag_write_entry].prefetch;
        end;
      end;

      -- tracker match masked with the live flags, with the allocations of A3 and A4
      tracker_any := false;
      undefine tracker_entry;
      tracker_prefetch := false;
      tracker_complete := false;
      for v: Entry do
        tracker_vector[v] := a2.tracker_match[v] & tracker[v].live;
        if tracker_vector[v] & !tracker[v].stale & !tracker_any then
          tracker_any := true;
          tracker_entry := v;
          tracker_prefetch := tracker[v].prefetch;
          tracker_complete := all_beats(tracker[v].got);
        end;
      end;
      if a4_allocate then
        if a4_allocate_line = line then
          tracker_vector[a4_allocate_entry] := true;
          tracker_any := true;
          tracker_entry := a4_allocate_entry;
          tracker_prefetch := a4_allocate_prefetch;
          tracker_complete := false;
        end;
      end;
      if a3_allocating then
        if a3.request.line = line then
          found := false;
          for v: Entry do
            if !found & !tracker[v].live then
              found := true;
              tracker_vector[v] := true;
              tracker_entry := v;
            end;
          end;
          tracker_any := true;
          tracker_prefetch := a3.request.kind = PREFETCH;
          tracker_complete := false;
        end;
      end;

      -- WCB match masked with the state of this cycle, with the writes of A3 and A4
      wcb_open := false;
      wcb_sending := false;
      undefine wcb_open_entry;
      undefine wcb_sending_entry;
      for v: WcbEntry do
        if a2.wcb_match[v] & wcb[v].state = WCB_OPEN then
          wcb_open := true;
          wcb_open_entry := v;
        end;
        if a2.wcb_match[v] & wcb[v].state = WCB_SENDING then
          wcb_sending := true;
          wcb_sending_entry := v;
        end;
      end;
      wcb_any := wcb_open | wcb_sending;
      undefine wcb_wait_entry;
      if wcb_sending then
        wcb_wait_entry := wcb_sending_entry;
      end;
      if wcb_open then
        wcb_wait_entry := wcb_open_entry;
      end;
      if a4_write then
        if a4_write_line = line then
          wcb_any := true;
          wcb_wait_entry := a4_write_entry;
        end;
      end;
      if a3_writing then
        if a3.request.line = line then
          wcb_any := true;
          wcb_wait_entry := a3_write_target;
        end;
      end;

      -- slot of a demand entry, which a retirement in this cycle does not clear
      undefine decision_slot;
      if tracker_any then
        if tracker[tracker_entry].live & !tracker[tracker_entry].prefetch then
          decision_slot := tracker[tracker_entry].slot;
        end;
      end;

      -- decision
      decision_after := false;
      switch a2.request.kind
      case WRITE:
        if wcb_open then
          decision := MERGE;
        else
          decision := WRITE_ALLOCATE;
          decision_after := wcb_sending;
        end;
      case PREFETCH:
        if wcb_any | cache_hit | tracker_any | !spare_ok then
          decision := DROP;
        else
          decision := ALLOCATE;
        end;
      else
        if wcb_any then
          decision := WAIT;
        elsif cache_hit then
          decision := HIT;
        elsif tracker_any then
          if tracker_prefetch then
            decision := PARK;
          elsif tracker_complete then
            decision := ROB_HIT;
          else
            decision := JOIN;
          end;
        elsif credit_ok then
          decision := ALLOCATE;
        else
          decision := RETRY;
        end;
      end;
    end;

    -- Bubble arbitration, one cycle ahead of the bubble
    tag_write_request := exists v: Entry do tag_write_ready(v) end;
    reentry_available := false;
    undefine reentry_pick;
    if !reentry_inflight then
      for v: Place do
        if place_ready(v, credit_now) then
          -- replay places first
          if !reentry_available | v >= PLACES then
            reentry_available := true;
            reentry_pick := v;
          end;
        end;
      end;
    end;
    grant_tag_write := bubble_reserved & tag_write_request;
    grant_reentry := bubble_reserved & !tag_write_request & reentry_available;
    grant_prefetch := bubble_reserved & !tag_write_request & !reentry_available & prefetch_pending;
    bubble_request := (tag_write_request & !grant_tag_write) | (reentry_available & !grant_reentry)
                      | (prefetch_pending & !grant_prefetch);

    -- AR and AW handshakes: one address a cycle, reads first
    read_taken := operation >= 1 & operation <= LINES;
    write_taken := operation > LINES;
    if read_taken then
      reads_left := reads_left - 1;
    end;
    if write_taken then
      writes_left := writes_left - 1;
    end;
    if write_taken & watch_armed = false & operation > 2*LINES then
      arm_watch(operation - 1 - 2*LINES);
    end;

    -- ROB slots that are retired and unread in this cycle
    for v: Slot do
      slot_release[v] := rob[v].used & !rob[v].owned & rob[v].readers = 0;
    end;

    -- Edge: A3 acts
    joined_slot := false;
    undefine join_slot;
    allocated := false;
    undefine allocated_entry;
    if a3.request.kind = READ then
      k := a3.request.ticket;
      line := a3.request.line;
      if !a3.request.reentry then
        assert queue_count < TICKETS "ID queue overflow";
        queue[queue_count] := k;
        queue_count := queue_count + 1;
      end;
      switch a3.decision
      case HIT:
        tickets[k].kind := TICKET_HIT;
        tickets[k].way := a3.way;
        tickets[k].waiting := false;
        slots_available := slots_available + 1;
        if a3.hit_prefetched then
          prefetch_pending := true;
          prefetch_line := (line + 1) % LINES;
        end;
      case ROB_HIT, JOIN:
        e := a3.entry;
        if tracker[e].live then
          s := tracker[e].slot;
        else
          s := a3.slot;
        end;
        assert rob[s].used "join of a free ROB slot";
        assert rob[s].line = line "join of a ROB slot of another line";
        tickets[k].kind := TICKET_ROB;
        tickets[k].slot := s;
        tickets[k].waiting := a3.decision = JOIN;
        rob[s].readers := rob[s].readers + 1;
        joined_slot := true;
        join_slot := s;
        slots_available := slots_available + 1;
      case ALLOCATE:
        found := false;
        for v: Entry do
          if !found & !tracker[v].live then
            found := true;
            e := v;
          end;
        end;
        assert found "allocation with no free tracker entry";
        found := false;
        for v: Slot do
          if !found & !rob[v].used then
            found := true;
            s := v;
          end;
        end;
        assert found "allocation with no free ROB slot";
        allocated := true;
        allocated_entry := e;
        tracker[e].live := true;
        tracker[e].line := line;
        tracker[e].prefetch := false;
        tracker[e].slot := s;
        for b: Beat do
          tracker[e].got[b] := false;
        end;
        tracker[e].stale := exists v: WcbEntry do wcb[v].state != WCB_FREE & wcb[v].line = line end;
        tracker[e].dropped := false;
        tracker[e].assigned := false;
        tracker[e].queued := 0;
        if watched(line) then
          tracker[e].data := memory[line];
        end;
        rob[s].used := true;
        rob[s].owned := true;
        rob[s].readers := 1;
        rob[s].line := line;
        rob[s].complete := false;
        tickets[k].kind := TICKET_ROB;
        tickets[k].slot := s;
        tickets[k].waiting := true;
        prefetch_pending := true;
        prefetch_line := (line + 1) % LINES;
      else
        -- WAIT, PARK and RETRY keep the reservation and take or keep a place
        tickets[k].kind := TICKET_PENDING;
        tickets[k].waiting := true;
        if a3.request.reentry then
          p := a3.request.place;
        else
          found := false;
          for v: Place do
            if a3.decision = PARK then
              if !found & v >= PLACES & !places[v].valid then
                found := true;
                p := v;
              end;
            else
              if !found & v < PLACES & !places[v].valid then
                found := true;
                p := v;
              end;
            end;
          end;
          assert found "a waiting read found its queue full";
        end;
        places[p].valid := true;
        places[p].inflight := false;
        places[p].ticket := k;
        places[p].line := line;
        undefine places[p].entry;
        undefine places[p].wcb_entry;
        places[p].done := false;
        switch a3.decision
        case WAIT:
          places[p].reason := WCB_ACK;
          places[p].wcb_entry := a3.wcb_entry;
          places[p].done := wcb[a3.wcb_entry].state = WCB_FREE;
        case PARK:
          places[p].reason := PREFETCH_FILL;
          places[p].entry := a3.entry;
          places[p].done := !tracker[a3.entry].live | (retire_now & retire_entry = a3.entry);
        else
          places[p].reason := CREDIT;
        end;
      end;
      if a3.request.reentry then
        reentry_inflight := false;
        if a3.decision = HIT | a3.decision = ROB_HIT | a3.decision = JOIN | a3.decision = ALLOCATE then
          free_place(a3.request.place);
        end;
      end;
    end;

    if a3.request.kind = PREFETCH & a3.decision = ALLOCATE then
      found := false;
      for v: Entry do
        if !found & !tracker[v].live then
          found := true;
          e := v;
        end;
      end;
      assert found "prefetch allocation with no free tracker entry";
      allocated := true;
      allocated_entry := e;
      line := a3.request.line;
      tracker[e].live := true;
      tracker[e].line := line;
      tracker[e].prefetch := true;
      undefine tracker[e].slot;
      for b: Beat do
        tracker[e].got[b] := false;
      end;
      tracker[e].stale := exists v: WcbEntry do wcb[v].state != WCB_FREE & wcb[v].line = line end;
      tracker[e].dropped := false;
      tracker[e].assigned := false;
      tracker[e].queued := 0;
      if watched(line) then
        tracker[e].data := memory[line];
      end;
    end;

    if a3_writing then
      line := a3.request.line;
      w := a3_write_target;
      if a3.decision = WRITE_ALLOCATE then
        after_gone := false;
        if a3.after then
          after_gone := wcb[a3.after_entry].state = WCB_FREE;
        end;
        wcb[w].state := WCB_OPEN;
        wcb[w].line := line;
        undefine wcb[w].data;
        if watched(line) then
          wcb[w].data := NEWER;
        end;
        wcb[w].after := a3.after;
        if a3.after then
          wcb[w].after_entry := a3.after_entry;
          if AFTER_CHECKS_LIVE & after_gone then
            -- acknowledged since A2, perhaps this very entry
            wcb[w].after := false;
            undefine wcb[w].after_entry;
          end;
        end;
        wcb_order[wcb_order_count] := w;
        wcb_order_count := wcb_order_count + 1;
      else
        assert wcb[w].state = WCB_OPEN "write merges into an entry that is not open";
        assert wcb[w].line = line "write merges into an entry of another line";
      end;
      -- the write marks its line's entries stale and invalidates a hit
      for v: Entry do
        if a3.tracker_vector[v] then
          tracker[v].stale := true;
        end;
      end;
      if a3.cache_hit then
        valid[a3.way] := false;
      end;
    end;

    -- Edge: tag write and retirement
    if tag_write_now then
      e := tag_write_entry;
      tag[tracker[e].way] := tracker[e].line;
      valid[tracker[e].way] := true;
      prefetched[tracker[e].way] := tracker[e].prefetch;
      content_line[tracker[e].way] := tracker[e].line;
      copy_data(content_data[tracker[e].way], tracker[e].data);
    end;
    if retire_now then
      e := retire_entry;
      if !tracker[e].prefetch then
        rob[tracker[e].slot].owned := false;
      end;
      for v: Place do
        if places[v].valid & places[v].reason = PREFETCH_FILL then
          if places[v].entry = e then
            places[v].done := true;
          end;
        end;
      end;
      free_entry(e);
    end;

    -- Edge: victim choice
    step_before := victim_step;
    if victim_step = 2 then
      e := victim_entry;
      if victim_now then
        valid[victim_way] := false;
        if tracker[e].live then
          tracker[e].assigned := true;
          tracker[e].way := victim_way;
        end;
      elsif fill_drop_now then
        if tracker[e].live then
          tracker[e].dropped := true;
        end;
      end;
      victim_step := 0;
      undefine victim_entry;
      undefine victim_blocked;
    elsif victim_step = 1 then
      victim_blocked := blocked_next;
      victim_step := 2;
    end;

    -- Edge: fill queue head, one beat a cycle
    if fill_count > 0 & step_before = 0 then
      e := fill_queue[0];
      if !tracker[e].live | tracker[e].stale | tracker[e].dropped | tracker[e].assigned then
        if tracker[e].live & !tracker[e].stale & !tracker[e].dropped then
          content_line[tracker[e].way] := tracker[e].line;
          copy_data(content_data[tracker[e].way], tracker[e].data);
        end;
        if tracker[e].live then
          tracker[e].queued := tracker[e].queued - 1;
        end;
        for position: FillPosition do
          if position + 1 < fill_count then
            fill_queue[position] := fill_queue[position + 1];
          end;
        end;
        fill_count := fill_count - 1;
        undefine fill_queue[fill_count];
      else
        -- first beat of an entry with no way starts the victim choice
        victim_step := 1;
        victim_entry := e;
      end;
    end;

    -- Edge: host event
    if host > 0 & host <= ENTRIES*BEATS then
      e := (host - 1) / BEATS;
      beat := (host - 1) % BEATS;
      tracker[e].got[beat] := true;
      if !tracker[e].prefetch then
        s := tracker[e].slot;
        copy_data(rob[s].data, tracker[e].data);
        if all_beats(tracker[e].got) then
          rob[s].complete := true;
        end;
      end;
      if !tracker[e].stale & !tracker[e].dropped then
        if fill_count < FILL_DEPTH then
          fill_queue[fill_count] := e;
          fill_count := fill_count + 1;
          tracker[e].queued := tracker[e].queued + 1;
        else
          -- a beat that finds the queue full drops the whole fill
          tracker[e].dropped := true;
        end;
      end;
    end;
    if host > ENTRIES*BEATS then
      w := host - 1 - ENTRIES*BEATS;
      line := wcb[w].line;
      if watched(line) then
        switch wcb[w].data
        case OLDER:
          assert !memory[line] "host memory written back to data older than the watched write";
        case WITH_WATCHED:
          memory[line] := true;
        case NEWER:
        end;
      end;
      for v: Place do
        if places[v].valid & places[v].reason = WCB_ACK then
          if places[v].wcb_entry = w then
            places[v].done := true;
          end;
        end;
      end;
      for v: WcbEntry do
        if wcb[v].after then
          if wcb[v].after_entry = w then
            wcb[v].after := false;
            undefine wcb[v].after_entry;
          end;
        end;
      end;
      free_wcb(w);
    end;

    -- Edge: R burst of the head ticket, checked for order and data
    if take_r then
      k := queue[0];
      assert expected_count > 0 "R without a read";
      if tickets[k].kind = TICKET_HIT then
        assert content_line[tickets[k].way] = expected_line[0] "hit returns another line, or out of ID order";
        copy_data(data, content_data[tickets[k].way]);
      else
        s := tickets[k].slot;
        assert rob[s].line = expected_line[0] "ROB read returns another line, or out of ID order";
        copy_data(data, rob[s].data);
        rob[s].readers := rob[s].readers - 1;
      end;
      if expected_watched[0] then
        assert !isundefined(data) & data = true "read returns data older than a write accepted before it";
      end;
      tickets[k].kind := TICKET_FREE;
      undefine tickets[k].line;
      undefine tickets[k].way;
      undefine tickets[k].slot;
      tickets[k].waiting := false;
      for position: Position do
        if position + 1 < queue_count then
          queue[position] := queue[position + 1];
        end;
        if position + 1 < expected_count then
          expected_line[position] := expected_line[position + 1];
          expected_watched[position] := expected_watched[position + 1];
        end;
      end;
      queue_count := queue_count - 1;
      undefine queue[queue_count];
      expected_count := expected_count - 1;
      undefine expected_line[expected_count];
      undefine expected_watched[expected_count];
    end;

    -- Edge: ROB slots freed once retired and unread
    for v: Slot do
      if slot_release[v] then
        if !(JOIN_KEEPS_SLOT & joined_slot & join_slot = v) then
          free_slot(v);
          slots_available := slots_available + 1;
        end;
      end;
    end;

    -- Edge: merge of the write taken at A3 last cycle, then B
    if a4_write then
      w := a4_write_entry;
      if a4_write_watch then
        wcb[w].data := WITH_WATCHED;
      end;
    end;

    -- Edge: flush start of the oldest entry
    if wcb_order_count > 0 then
      w := wcb_order[0];
      if wcb[w].state = WCB_OPEN & !wcb[w].after
         & !(a3_writing & a3_write_target = w) & !(a4_write & a4_write_entry = w)
         & !(a2.request.kind = WRITE & a2.wcb_match[w]) then
        wcb[w].state := WCB_SENDING;
        for position: WcbPosition do
          if position + 1 < wcb_order_count then
            wcb_order[position] := wcb_order[position + 1];
          end;
        end;
        wcb_order_count := wcb_order_count - 1;
        undefine wcb_order[wcb_order_count];
      end;
    end;

    -- Edge: waiting reads wake up
    for v: Place do
      if places[v].valid & places[v].reason = WCB_ACK then
        if wcb[places[v].wcb_entry].state = WCB_FREE then
          places[v].done := true;
        end;
      end;
    end;

    -- Edge: tickets of complete ROB slots stop waiting
    for v: Ticket do
      if tickets[v].kind = TICKET_ROB then
        if rob[tickets[v].slot].complete then
          tickets[v].waiting := false;
        end;
      end;
    end;

    -- Edge: A4 records
    a4_allocate := a3_allocating;
    undefine a4_allocate_line;
    undefine a4_allocate_entry;
    a4_allocate_prefetch := false;
    if a3_allocating then
      a4_allocate_line := a3.request.line;
      a4_allocate_entry := allocated_entry;
      a4_allocate_prefetch := a3.request.kind = PREFETCH;
    end;
    a4_write := a3_writing;
    a4_write_watch := false;
    undefine a4_write_line;
    undefine a4_write_entry;
    if a3_writing then
      a4_write_line := a3.request.line;
      a4_write_entry := a3_write_target;
      a4_write_watch := a3.request.watch;
    end;

    -- Edge: A2 to A3
    if a2.request.kind != IDLE & a2.request.kind != TAG_WRITE then
      a3.request := a2.request;
      a3.decision := decision;
      undefine a3.entry;
      undefine a3.wcb_entry;
      a3.after := false;
      undefine a3.after_entry;
      undefine a3.slot;
      undefine a3.way;
      a3.cache_hit := false;
      a3.hit_prefetched := false;
      undefine a3.tracker_vector;
      switch decision
      case HIT:
        a3.way := hit_way;
        a3.hit_prefetched := hit_prefetched;
      case ROB_HIT, JOIN, PARK:
        a3.entry := tracker_entry;
        if !isundefined(decision_slot) then
          a3.slot := decision_slot;
        end;
      case WAIT:
        a3.wcb_entry := wcb_wait_entry;
      case MERGE:
        a3.wcb_entry := wcb_open_entry;
      case WRITE_ALLOCATE:
        a3.after := decision_after;
        if decision_after then
          a3.after_entry := wcb_sending_entry;
        end;
      else
      end;
      if a2.request.kind = WRITE then
        a3.tracker_vector := tracker_vector;
        a3.cache_hit := cache_hit;
        if cache_hit then
          a3.way := hit_way;
        end;
      end;
      if decision = DROP then
        clear_a3();
      end;
    else
      clear_a3();
    end;

    -- Edge: A1 to A2
    a2 := next_a2;

    -- Edge: new A1 from the port or the bubble
    clear_request(next_a1);
    if read_taken then
      found := false;
      for v: Ticket do
        if !found & tickets[v].kind = TICKET_FREE then
          found := true;
          k := v;
        end;
      end;
      line := operation - 1;
      tickets[k].kind := TICKET_PENDING;
      tickets[k].line := line;
      tickets[k].waiting := false;
      slots_available := slots_available - 1;
      next_a1.kind := READ;
      next_a1.ticket := k;
      next_a1.line := line;
      expected_line[expected_count] := line;
      expected_watched[expected_count] := watched(line);
      expected_count := expected_count + 1;
    elsif write_taken then
      next_a1.kind := WRITE;
      if operation > 2*LINES then
        next_a1.line := operation - 1 - 2*LINES;
        next_a1.watch := true;
      else
        next_a1.line := operation - 1 - LINES;
      end;
    elsif grant_tag_write then
      found := false;
      for v: Entry do
        if !found & tag_write_ready(v) then
          found := true;
          next_a1.kind := TAG_WRITE;
          next_a1.entry := v;
        end;
      end;
    elsif grant_reentry then
      next_a1.kind := READ;
      next_a1.reentry := true;
      next_a1.place := reentry_pick;
      next_a1.ticket := places[reentry_pick].ticket;
      next_a1.line := places[reentry_pick].line;
      places[reentry_pick].inflight := true;
      reentry_inflight := true;
    elsif grant_prefetch then
      next_a1.kind := PREFETCH;
      next_a1.line := prefetch_line;
      prefetch_pending := false;
      undefine prefetch_line;
    end;
    a1 := next_a1;
    bubble_reserved := bubble_request;

    -- Idle fields: an invalid way that no ticket pins holds nothing that can be read
    for v: Way do
      if !valid[v] & !pinned(v) then
        undefine tag[v];
        prefetched[v] := false;
        undefine content_line[v];
        undefine content_data[v];
      end;
    end;

    -- Edge: freeze register
    freeze := a3_raise | any_waiting() | wcb_free_count() = 0;
  end;
end;

-- Ownership

invariant "a hit ticket's way holds its line"
  forall k: Ticket do
    tickets[k].kind = TICKET_HIT -> (!isundefined(content_line[tickets[k].way])
                                     & content_line[tickets[k].way] = tickets[k].line)
  end;

invariant "a ROB ticket reads a used slot of its own line"
  forall k: Ticket do
    tickets[k].kind = TICKET_ROB -> (rob[tickets[k].slot].used & rob[tickets[k].slot].line = tickets[k].line)
  end;

invariant "ROB readers match the tickets that read the slot"
  forall s: Slot do
    rob[s].used -> rob[s].readers = slot_readers(s)
  end;

invariant "one live entry per line that no write has passed"
  forall a: Entry do
    forall b: Entry do
      (a != b & tracker[a].live & tracker[b].live & !tracker[a].stale & !tracker[b].stale)
        -> tracker[a].line != tracker[b].line
    end
  end;

invariant "a line in the WCB is invalid in the cache and its entries are stale"
  forall w: WcbEntry do
    wcb[w].state != WCB_FREE
      -> (!exists v: Way do valid[v] & tag[v] = wcb[w].line end
          & !exists e: Entry do tracker[e].live & !tracker[e].stale & tracker[e].line = wcb[w].line end)
  end;

invariant "a valid way holds the data of its tag"
  forall v: Way do
    valid[v] -> (!isundefined(content_line[v]) & content_line[v] = tag[v])
  end;

-- Deadlock: the verifier stops on a state in which no rule changes anything.
-- Once the target has made all its requests and the bridge is idle with
-- freeze low, the run has ended, and this rule keeps that state from counting
-- as a deadlock.
rule "run has ended"
  reads_left = 0 & writes_left = 0 & !freeze & queue_count = 0
  & a1.kind = IDLE & a2.request.kind = IDLE & a3.request.kind = IDLE & !a4_write & !bubble_reserved
  & (forall w: WcbEntry do wcb[w].state = WCB_FREE end)
  & (forall e: Entry do !tracker[e].live end)
==>
begin
  finished := !finished;
end;
