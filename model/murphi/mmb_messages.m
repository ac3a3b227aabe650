-- Maia-MMB message model: target, bridge tables and host over the link

const
  LINES: 1;
  WAYS: 1;
  ENTRIES: 2;
  WCB_ENTRIES: 2;
  TICKETS: 2;
  IDS: 1;
  BEATS: 2;
  WRITE_BEATS: 1;
  WINDOW: 1;
  LINK_DEPTH: 3;

  -- the target's requests and the faults of one run
  READS: 3;
  WRITES: 2;
  RESETS: 1;

  -- false brings back the plan without the rule, and its counterexample
  ENTRY_HOLDS_SLOT: true;


type
  Line: scalarset(LINES);
  Way: scalarset(WAYS);
  Tag: scalarset(ENTRIES);
  WcbTag: scalarset(WCB_ENTRIES);
  Ticket: scalarset(TICKETS);
  Slot: scalarset(TICKETS);
  Id: scalarset(IDS);
  -- A copy of a request, flush or answer carries its age, the number of
  -- times its entry has been sent again since the copy left. The bridge takes
  -- an answer when its generation equals the entry's, which is age 0 as long
  -- as no copy reaches age 4.
  Age: 0..3;
  Beat: 0..BEATS-1;
  WriteBeat: 0..WRITE_BEATS-1;
  -- the sequence restarts at zero after every core reset; four values cover
  -- one early repeat and one repeat for each lost init or init answer
  Seq: 0..3;
  Count: 0..TICKETS;
  Position: 0..TICKETS-1;
  Depth: 0..LINK_DEPTH;

  -- Data is followed for one watched write, which the checker picks among all
  -- writes. A written line is older than the watched write, includes it, or
  -- is newer and leaves its bytes alone.
  WriteData: enum {OLDER, WITH_WATCHED, NEWER};

  FlitKind: enum {INIT, READ_REQ, WRITE_DATA, INIT_ACK, READ_DATA, WRITE_ACK};

  Flit: record
    kind: FlitKind;
    tag: Tag;
    wcb_tag: WcbTag;
    age: Age;
    before_reset: boolean;
    beat: Beat;
    write_beat: WriteBeat;
    line: Line;
    read_data: boolean;
    write_data: WriteData;
    seq: Seq;
  end;

  Link: record
    count: Depth;
    flit: array[0..LINK_DEPTH-1] of Flit;
  end;

  CacheWay: record
    valid: boolean;
    line: Line;
    data: boolean;
  end;

  EntryState: enum {ENTRY_FREE, ENTRY_WAIT, ENTRY_FILL};

  Entry: record
    state: EntryState;
    line: Line;
    stale: boolean;
    prefetch: boolean;
    send: boolean;
    got: array[Beat] of boolean;
    data: boolean;
    slot: Slot;
  end;

  WcbState: enum {WCB_FREE, WCB_MERGE, WCB_FLUSH};

  WcbEntry: record
    state: WcbState;
    line: Line;
    data: WriteData;
    send: boolean;
  end;

  SlotState: enum {SLOT_FREE, SLOT_RESERVED, SLOT_DATA};

  RobSlot: record
    state: SlotState;
    readers: Count;
    complete: boolean;
    line: Line;
    data: boolean;
  end;

  TicketState: enum {TICKET_FREE, TICKET_RETRY, TICKET_PARK, TICKET_HIT, TICKET_MISS};

  TicketEntry: record
    state: TicketState;
    id: Id;
    line: Line;
    slot: Slot;
    way: Way;
    entry: Tag;
  end;

  TicketQueue: record
    count: Count;
    ticket: array[Position] of Ticket;
  end;

  -- the target's own record of its reads, oldest first
  ReadQueue: record
    count: Count;
    line: array[Position] of Line;
    needs_watched: array[Position] of boolean;
  end;

  HostRead: record
    held: boolean;
    age: Age;
    before_reset: boolean;
    line: Line;
  end;

  HostWrite: record
    held: boolean;
    age: Age;
    before_reset: boolean;
    line: Line;
    data: WriteData;
    got: array[WriteBeat] of boolean;
  end;

var
  -- bridge
  link_up: boolean;
  init_send: boolean;
  init_seq: Seq;
  cache: array[Way] of CacheWay;
  tracker: array[Tag] of Entry;
  wcb: array[WcbTag] of WcbEntry;
  rob: array[Slot] of RobSlot;
  tickets: array[Ticket] of TicketEntry;
  id_queue: array[Id] of TicketQueue;
  prefetch_next: boolean;
  prefetch_line: Line;

  -- host link, one queue each way
  to_host: Link;
  from_host: Link;

  -- host
  host_read: array[Tag] of HostRead;
  host_write: array[WcbTag] of HostWrite;
  memory: array[Line] of boolean;

  -- target and faults still to come
  reads_left: 0..READS;
  writes_left: 0..WRITES;
  resets_left: 0..RESETS;
  lost: array[FlitKind] of boolean;
  finished: boolean;
  expected: array[Id] of ReadQueue;
  watch_armed: boolean;
  watch_line: Line;
  watch_due: boolean;

-- Link queues

function link_room(var queue: Link): Depth;
begin
  return LINK_DEPTH - queue.count;
end;

procedure push(var queue: Link; flit: Flit);
begin
  assert queue.count < LINK_DEPTH "link overflow";
  queue.flit[queue.count] := flit;
  queue.count := queue.count + 1;
end;

procedure pop(var queue: Link);
begin
  for position: 0..LINK_DEPTH-2 do
    if position + 1 < queue.count then
      queue.flit[position] := queue.flit[position + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.flit[queue.count];
end;

-- Data copies stay undefined for lines other than the watched one

procedure copy_read_data(var target: boolean; var source: boolean);
begin
  if isundefined(source) then
    undefine target;
  else
    target := source;
  end;
end;

procedure copy_write_data(var target: WriteData; var source: WriteData);
begin
  if isundefined(source) then
    undefine target;
  else
    target := source;
  end;
end;

procedure copy_age(var target: Age; var source: Age);
begin
  if isundefined(source) then
    undefine target;
  else
    target := source;
  end;
end;

function watched(line: Line): boolean;
begin
  if watch_armed then
    return watch_line = line;
  end;
  return false;
end;

-- Beats

function all_beats(var got: array[Beat] of boolean): boolean;
begin
  for beat: Beat do
    if !got[beat] then
      return false;
    end;
  end;
  return true;
end;

function any_beat(var got: array[Beat] of boolean): boolean;
begin
  for beat: Beat do
    if got[beat] then
      return true;
    end;
  end;
  return false;
end;

function all_write_beats(var got: array[WriteBeat] of boolean): boolean;
begin
  for beat: WriteBeat do
    if !got[beat] then
      return false;
    end;
  end;
  return true;
end;

-- Copies in flight

function read_copy(var flit: Flit; e: Tag): boolean;
begin
  return (flit.kind = READ_REQ | flit.kind = READ_DATA) & !flit.before_reset & flit.tag = e;
end;

function write_copy(var flit: Flit; w: WcbTag): boolean;
begin
  return (flit.kind = WRITE_DATA | flit.kind = WRITE_ACK) & !flit.before_reset & flit.wcb_tag = w;
end;

function read_copies(e: Tag): boolean;
begin
  for position: 0..LINK_DEPTH-1 do
    if position < to_host.count then
      if read_copy(to_host.flit[position], e) then
        return true;
      end;
    end;
    if position < from_host.count then
      if read_copy(from_host.flit[position], e) then
        return true;
      end;
    end;
  end;
  if host_read[e].held then
    return !host_read[e].before_reset;
  end;
  return false;
end;

function write_copies(w: WcbTag): boolean;
begin
  for position: 0..LINK_DEPTH-1 do
    if position < to_host.count then
      if write_copy(to_host.flit[position], w) then
        return true;
      end;
    end;
    if position < from_host.count then
      if write_copy(from_host.flit[position], w) then
        return true;
      end;
    end;
  end;
  if host_write[w].held then
    return !host_write[w].before_reset;
  end;
  return false;
end;

-- The current copy and every answer to it are gone, so only a timeout ends the wait
function read_copy_lost(e: Tag): boolean;
begin
  for position: 0..LINK_DEPTH-1 do
    if position < to_host.count then
      if read_copy(to_host.flit[position], e) then
        if to_host.flit[position].age = 0 then
          return false;
        end;
      end;
    end;
    if position < from_host.count then
      if read_copy(from_host.flit[position], e) then
        if from_host.flit[position].age = 0 then
          return false;
        end;
      end;
    end;
  end;
  if host_read[e].held & !host_read[e].before_reset then
    return host_read[e].age != 0;
  end;
  return true;
end;

function write_copy_lost(w: WcbTag): boolean;
begin
  for position: 0..LINK_DEPTH-1 do
    if position < to_host.count then
      if write_copy(to_host.flit[position], w) then
        if to_host.flit[position].age = 0 then
          return false;
        end;
      end;
    end;
    if position < from_host.count then
      if write_copy(from_host.flit[position], w) then
        if from_host.flit[position].age = 0 then
          return false;
        end;
      end;
    end;
  end;
  if host_write[w].held & !host_write[w].before_reset then
    return host_write[w].age != 0 | !all_write_beats(host_write[w].got);
  end;
  return true;
end;

procedure age_copy(var age: Age);
begin
  if age = 3 then
    error "two-bit generation wraps onto a copy in flight";
  end;
  age := age + 1;
end;

procedure age_read_copies(e: Tag);
begin
  for position: 0..LINK_DEPTH-1 do
    if position < to_host.count then
      if read_copy(to_host.flit[position], e) then
        age_copy(to_host.flit[position].age);
      end;
    end;
    if position < from_host.count then
      if read_copy(from_host.flit[position], e) then
        age_copy(from_host.flit[position].age);
      end;
    end;
  end;
  if host_read[e].held & !host_read[e].before_reset then
    age_copy(host_read[e].age);
  end;
end;

procedure age_write_copies(w: WcbTag);
begin
  for position: 0..LINK_DEPTH-1 do
    if position < to_host.count then
      if write_copy(to_host.flit[position], w) then
        age_copy(to_host.flit[position].age);
      end;
    end;
    if position < from_host.count then
      if write_copy(from_host.flit[position], w) then
        age_copy(from_host.flit[position].age);
      end;
    end;
  end;
  if host_write[w].held & !host_write[w].before_reset then
    age_copy(host_write[w].age);
  end;
end;

-- Environment: one loss and one early copy at a time, core resets a link round trip apart

function init_copies(seq: Seq): Depth;
var
  count: Depth;
begin
  count := 0;
  for position: 0..LINK_DEPTH-1 do
    if position < to_host.count then
      if to_host.flit[position].kind = INIT & to_host.flit[position].seq = seq then
        count := count + 1;
      end;
    end;
    if position < from_host.count then
      if from_host.flit[position].kind = INIT_ACK & from_host.flit[position].seq = seq then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function older_copies(): boolean;
begin
  for position: 0..LINK_DEPTH-1 do
    if position < to_host.count then
      if !to_host.flit[position].before_reset & !isundefined(to_host.flit[position].age) then
        if to_host.flit[position].age != 0 then
          return true;
        end;
      end;
    end;
    if position < from_host.count then
      if !from_host.flit[position].before_reset & !isundefined(from_host.flit[position].age) then
        if from_host.flit[position].age != 0 then
          return true;
        end;
      end;
    end;
  end;
  for t: Tag do
    if host_read[t].held & !host_read[t].before_reset then
      if host_read[t].age != 0 then
        return true;
      end;
    end;
  end;
  for w: WcbTag do
    if host_write[w].held & !host_write[w].before_reset then
      if host_write[w].age != 0 then
        return true;
      end;
    end;
  end;
  return false;
end;

function loss_open(): boolean;
begin
  if !link_up then
    return !init_send & init_copies(init_seq) = 0;
  end;
  for e: Tag do
    if tracker[e].state = ENTRY_WAIT & !tracker[e].send then
      if read_copy_lost(e) then
        return true;
      end;
    end;
  end;
  for w: WcbTag do
    if wcb[w].state = WCB_FLUSH & !wcb[w].send then
      if write_copy_lost(w) then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Bridge tables

function wcb_holds(line: Line): boolean;
begin
  return exists w: WcbTag do wcb[w].state != WCB_FREE & wcb[w].line = line end;
end;

function wcb_has_free(): boolean;
begin
  return exists w: WcbTag do wcb[w].state = WCB_FREE end;
end;

function requests_outstanding(): Count;
var
  count: Count;
begin
  count := 0;
  for e: Tag do
    if tracker[e].state = ENTRY_WAIT then
      count := count + 1;
    end;
  end;
  return count;
end;

function credit(): boolean;
begin
  return link_up & requests_outstanding() < WINDOW;
end;

function pinned(way: Way): boolean;
begin
  return exists k: Ticket do tickets[k].state = TICKET_HIT & tickets[k].way = way end;
end;

function slot_held_by_entry(slot: Slot): boolean;
begin
  return exists e: Tag do
    tracker[e].state != ENTRY_FREE & !tracker[e].prefetch & tracker[e].slot = slot
  end;
end;

function host_reads(): Count;
var
  count: Count;
begin
  count := 0;
  for t: Tag do
    if host_read[t].held then
      count := count + 1;
    end;
  end;
  return count;
end;

function queued(k: Ticket): Count;
var
  count: Count;
begin
  count := 0;
  for i: Id do
    for position: Position do
      if position < id_queue[i].count then
        if id_queue[i].ticket[position] = k then
          count := count + 1;
        end;
      end;
    end;
  end;
  return count;
end;

function slot_readers(s: Slot): Count;
var
  count: Count;
begin
  count := 0;
  for k: Ticket do
    if tickets[k].state = TICKET_MISS then
      if tickets[k].slot = s then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- Freeze stays high while a read waits for its line and while the WCB is full
function freeze(): boolean;
begin
  if !wcb_has_free() then
    return true;
  end;
  for k: Ticket do
    if tickets[k].state = TICKET_RETRY | tickets[k].state = TICKET_PARK then
      return true;
    end;
    if tickets[k].state = TICKET_MISS then
      if !rob[tickets[k].slot].complete then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure free_slot(slot: Slot);
begin
  rob[slot].state := SLOT_FREE;
  rob[slot].readers := 0;
  rob[slot].complete := false;
  undefine rob[slot].line;
  undefine rob[slot].data;
end;

procedure release_slot(slot: Slot);
begin
  assert rob[slot].readers > 0 "ROB slot released with no reader";
  rob[slot].readers := rob[slot].readers - 1;
  if rob[slot].readers = 0 then
    if !ENTRY_HOLDS_SLOT | !slot_held_by_entry(slot) then
      free_slot(slot);
    end;
  end;
end;

-- Allocation starts at generation 0 and makes the stale check in its own step
procedure allocate(e: Tag; line: Line; prefetch: boolean);
begin
  if read_copies(e) then
    error "a copy of an earlier use of the tag is still in flight";
  end;
  tracker[e].state := ENTRY_WAIT;
  tracker[e].line := line;
  tracker[e].stale := wcb_holds(line);
  tracker[e].prefetch := prefetch;
  tracker[e].send := true;
  for beat: Beat do
    tracker[e].got[beat] := false;
  end;
  undefine tracker[e].data;
  undefine tracker[e].slot;
end;

procedure free_ticket(k: Ticket);
begin
  tickets[k].state := TICKET_FREE;
  undefine tickets[k].id;
  undefine tickets[k].line;
  undefine tickets[k].slot;
  undefine tickets[k].way;
  undefine tickets[k].entry;
end;

-- Lookup of one read
procedure decide(k: Ticket);
var
  line: Line;
  found: boolean;
begin
  line := tickets[k].line;
  undefine tickets[k].entry;
  found := false;

  -- hit
  for w: Way do
    if !found & cache[w].valid & cache[w].line = line then
      found := true;
      assert rob[tickets[k].slot].state = SLOT_RESERVED "hit without a reserved slot";
      free_slot(tickets[k].slot);
      undefine tickets[k].slot;
      tickets[k].state := TICKET_HIT;
      tickets[k].way := w;
    end;
  end;
  if found then
    return;
  end;

  -- line in the WCB, wait for its acknowledge
  if wcb_holds(line) then
    tickets[k].state := TICKET_RETRY;
    return;
  end;

  -- join a live entry that no write has passed
  for e: Tag do
    if !found & tracker[e].state != ENTRY_FREE & !tracker[e].stale & tracker[e].line = line then
      found := true;
      if tracker[e].prefetch then
        tickets[k].state := TICKET_PARK;
        tickets[k].entry := e;
      else
        assert rob[tracker[e].slot].state = SLOT_DATA "join of a slot that holds no line";
        assert rob[tracker[e].slot].line = line "join of a slot of another line";
        free_slot(tickets[k].slot);
        tickets[k].slot := tracker[e].slot;
        rob[tracker[e].slot].readers := rob[tracker[e].slot].readers + 1;
        tickets[k].state := TICKET_MISS;
      end;
    end;
  end;
  if found then
    return;
  end;

  -- allocate and arm the prefetcher, or wait for an entry and credit
  if credit() then
    for e: Tag do
      if !found & tracker[e].state = ENTRY_FREE then
        found := true;
        allocate(e, line, false);
        tracker[e].slot := tickets[k].slot;
        rob[tickets[k].slot].state := SLOT_DATA;
        rob[tickets[k].slot].readers := 1;
        rob[tickets[k].slot].line := line;
        tickets[k].state := TICKET_MISS;
        for next: Line do
          if next != line then
            prefetch_next := true;
            prefetch_line := next;
          end;
        end;
      end;
    end;
  end;
  if !found then
    tickets[k].state := TICKET_RETRY;
  end;
end;

-- An entry leaves after its fill wrote the tag or was dropped
procedure release_entry(e: Tag);
var
  slot: Slot;
  demand: boolean;
begin
  for k: Ticket do
    if tickets[k].state = TICKET_PARK then
      if tickets[k].entry = e then
        tickets[k].state := TICKET_RETRY;
        undefine tickets[k].entry;
      end;
    end;
  end;
  demand := !tracker[e].prefetch;
  undefine slot;
  if demand then
    slot := tracker[e].slot;
  end;
  tracker[e].state := ENTRY_FREE;
  tracker[e].stale := false;
  tracker[e].prefetch := false;
  tracker[e].send := false;
  undefine tracker[e].line;
  undefine tracker[e].got;
  undefine tracker[e].data;
  undefine tracker[e].slot;
  if demand & ENTRY_HOLDS_SLOT then
    if rob[slot].readers = 0 then
      free_slot(slot);
    end;
  end;
end;

-- The watched write: every copy of its line that exists now is older
procedure arm_watch(line: Line);
begin
  watch_armed := true;
  watch_line := line;
  memory[line] := false;
  for w: Way do
    if !isundefined(cache[w].line) then
      if cache[w].line = line then
        cache[w].data := false;
      end;
    end;
  end;
  for e: Tag do
    if tracker[e].state != ENTRY_FREE then
      if tracker[e].line = line & any_beat(tracker[e].got) then
        tracker[e].data := false;
      end;
    end;
  end;
  for s: Slot do
    if rob[s].state = SLOT_DATA then
      if rob[s].line = line & !isundefined(rob[s].data) then
        rob[s].data := false;
      end;
    end;
  end;
  for w: WcbTag do
    if wcb[w].state != WCB_FREE then
      if wcb[w].line = line then
        wcb[w].data := OLDER;
      end;
    end;
    if host_write[w].held then
      if host_write[w].line = line then
        host_write[w].data := OLDER;
      end;
    end;
  end;
  for position: 0..LINK_DEPTH-1 do
    if position < to_host.count then
      if to_host.flit[position].kind = WRITE_DATA & to_host.flit[position].line = line then
        to_host.flit[position].write_data := OLDER;
      end;
    end;
    if position < from_host.count then
      if from_host.flit[position].kind = READ_DATA & from_host.flit[position].line = line then
        from_host.flit[position].read_data := false;
      end;
    end;
  end;
end;

procedure core_reset();
begin
  link_up := false;
  init_send := true;
  prefetch_next := false;
  undefine prefetch_line;
  for w: Way do
    cache[w].valid := false;
    undefine cache[w].line;
    undefine cache[w].data;
  end;
  for e: Tag do
    tracker[e].state := ENTRY_FREE;
    tracker[e].stale := false;
    tracker[e].prefetch := false;
    tracker[e].send := false;
    undefine tracker[e].line;
    undefine tracker[e].got;
    undefine tracker[e].data;
    undefine tracker[e].slot;
  end;
  for w: WcbTag do
    wcb[w].state := WCB_FREE;
    wcb[w].send := false;
    undefine wcb[w].line;
    undefine wcb[w].data;
  end;
  for s: Slot do
    free_slot(s);
  end;
  for k: Ticket do
    free_ticket(k);
  end;
  for i: Id do
    id_queue[i].count := 0;
    undefine id_queue[i].ticket;
    expected[i].count := 0;
    undefine expected[i].line;
    undefine expected[i].needs_watched;
  end;
end;

procedure host_forget_read(t: Tag);
begin
  host_read[t].held := false;
  undefine host_read[t].age;
  undefine host_read[t].before_reset;
  undefine host_read[t].line;
end;

procedure host_forget_write(w: WcbTag);
begin
  host_write[w].held := false;
  undefine host_write[w].age;
  undefine host_write[w].before_reset;
  undefine host_write[w].line;
  undefine host_write[w].data;
  undefine host_write[w].got;
end;

startstate "power on"
begin
  core_reset();
  init_seq := 0;
  to_host.count := 0;
  undefine to_host.flit;
  from_host.count := 0;
  undefine from_host.flit;
  for t: Tag do
    host_forget_read(t);
  end;
  for w: WcbTag do
    host_forget_write(w);
  end;
  undefine memory;
  watch_armed := false;
  undefine watch_line;
  watch_due := false;
  reads_left := READS;
  writes_left := WRITES;
  resets_left := RESETS;
  finished := false;
  for kind: FlitKind do
    lost[kind] := false;
  end;
end;

-- Target

ruleset i: Id; l: Line do
  rule "target issues a read"
    reads_left > 0 & !freeze() & exists k: Ticket do tickets[k].state = TICKET_FREE end
              & exists s: Slot do rob[s].state = SLOT_FREE end
  ==>
  var
    found_ticket: boolean;
    found_slot: boolean;
  begin
    reads_left := reads_left - 1;
    found_ticket := false;
    for k: Ticket do
      if !found_ticket & tickets[k].state = TICKET_FREE then
        found_ticket := true;
        found_slot := false;
        for s: Slot do
          if !found_slot & rob[s].state = SLOT_FREE then
            found_slot := true;
            rob[s].state := SLOT_RESERVED;
            tickets[k].slot := s;
          end;
        end;
        tickets[k].id := i;
        tickets[k].line := l;
        id_queue[i].ticket[id_queue[i].count] := k;
        id_queue[i].count := id_queue[i].count + 1;
        expected[i].line[expected[i].count] := l;
        expected[i].needs_watched[expected[i].count] := watch_due & watched(l);
        expected[i].count := expected[i].count + 1;
        decide(k);
      end;
    end;
  end;
end;

-- A write is accepted with all its data, merged, its line invalidated and its B returned in one step
ruleset l: Line; watch: boolean do
  rule "target writes"
    writes_left > 0 & !freeze() & wcb_has_free() & (watch -> !watch_armed)
  ==>
  var
    merged: boolean;
    data: WriteData;
  begin
    writes_left := writes_left - 1;
    if watch then
      arm_watch(l);
    end;
    undefine data;
    if watched(l) then
      data := watch ? WITH_WATCHED : NEWER;
    end;

    -- merge into the line's open entry
    merged := false;
    for w: WcbTag do
      if !merged & wcb[w].state = WCB_MERGE & wcb[w].line = l then
        merged := true;
        if watch then
          wcb[w].data := WITH_WATCHED;
        end;
      end;
    end;

    -- or allocate, invalidate the line and mark its entries stale
    if !merged then
      for w: WcbTag do
        if !merged & wcb[w].state = WCB_FREE then
          merged := true;
          wcb[w].state := WCB_MERGE;
          wcb[w].line := l;
          copy_write_data(wcb[w].data, data);
        end;
      end;
      for w: Way do
        if cache[w].valid & cache[w].line = l then
          cache[w].valid := false;
          if !pinned(w) then
            undefine cache[w].line;
            undefine cache[w].data;
          end;
        end;
      end;
      for e: Tag do
        if tracker[e].state != ENTRY_FREE & tracker[e].line = l then
          tracker[e].stale := true;
        end;
      end;
    end;

    if watch then
      watch_due := true;
    end;
  end;
end;

-- R of the oldest read of an ID, checked for order and data
ruleset i: Id do
  rule "target takes read data"
    !freeze() & id_queue[i].count > 0
    & (tickets[id_queue[i].ticket[0]].state = TICKET_HIT
       | (tickets[id_queue[i].ticket[0]].state = TICKET_MISS
          & rob[tickets[id_queue[i].ticket[0]].slot].complete))
  ==>
  var
    k: Ticket;
    line: Line;
    data: boolean;
    way: Way;
  begin
    k := id_queue[i].ticket[0];
    undefine way;
    if tickets[k].state = TICKET_HIT then
      way := tickets[k].way;
      line := cache[way].line;
      copy_read_data(data, cache[way].data);
    else
      line := rob[tickets[k].slot].line;
      copy_read_data(data, rob[tickets[k].slot].data);
      release_slot(tickets[k].slot);
    end;

    assert line = expected[i].line[0] "read data of another line, or out of ID order";
    if expected[i].needs_watched[0] then
      assert !isundefined(data) "read data of the watched line without a value";
      assert data "read returned data older than a write whose B came before it";
    end;

    free_ticket(k);
    if !isundefined(way) then
      if !cache[way].valid & !pinned(way) then
        undefine cache[way].line;
        undefine cache[way].data;
      end;
    end;

    for position: 0..TICKETS-2 do
      if position + 1 < id_queue[i].count then
        id_queue[i].ticket[position] := id_queue[i].ticket[position + 1];
        expected[i].line[position] := expected[i].line[position + 1];
        expected[i].needs_watched[position] := expected[i].needs_watched[position + 1];
      end;
    end;
    id_queue[i].count := id_queue[i].count - 1;
    expected[i].count := expected[i].count - 1;
    undefine id_queue[i].ticket[id_queue[i].count];
    undefine expected[i].line[expected[i].count];
    undefine expected[i].needs_watched[expected[i].count];
  end;
end;

-- Bridge

ruleset k: Ticket do
  rule "waiting read is looked up again"
    tickets[k].state = TICKET_RETRY
  ==>
  begin
    decide(k);
  end;
end;

-- The next line after a demand miss, with two lines the other one
rule "prefetcher requests the next line"
  prefetch_next & credit()
  & !(exists w: Way do cache[w].valid & cache[w].line = prefetch_line end)
  & !(exists e: Tag do tracker[e].state != ENTRY_FREE & tracker[e].line = prefetch_line
                       & !tracker[e].stale end)
  & exists e: Tag do tracker[e].state = ENTRY_FREE end
==>
var
  found: boolean;
begin
  found := false;
  for e: Tag do
    if !found & tracker[e].state = ENTRY_FREE then
      found := true;
      allocate(e, prefetch_line, true);
    end;
  end;
  prefetch_next := false;
  undefine prefetch_line;
end;

rule "prefetcher drops its request"
  prefetch_next
==>
begin
  prefetch_next := false;
  undefine prefetch_line;
end;

ruleset e: Tag do
  rule "tracker sends a read request"
    tracker[e].state = ENTRY_WAIT & tracker[e].send & link_up & link_room(to_host) > 0
  ==>
  var
    flit: Flit;
  begin
    undefine flit;
    flit.kind := READ_REQ;
    flit.tag := e;
    flit.age := 0;
    flit.before_reset := false;
    flit.line := tracker[e].line;
    push(to_host, flit);
    tracker[e].send := false;
  end;

  rule "tracker entry times out"
    tracker[e].state = ENTRY_WAIT & !tracker[e].send
    & (read_copy_lost(e) | !older_copies())
  ==>
  begin
    age_read_copies(e);
    tracker[e].send := true;
    for beat: Beat do
      tracker[e].got[beat] := false;
    end;
    undefine tracker[e].data;
  end;

  rule "fill writes the tag"
    tracker[e].state = ENTRY_FILL & !tracker[e].stale
    & exists w: Way do !pinned(w) end
  ==>
  var
    found: boolean;
  begin
    found := false;
    for w: Way do
      if !found & !pinned(w) then
        found := true;
        cache[w].valid := true;
        cache[w].line := tracker[e].line;
        copy_read_data(cache[w].data, tracker[e].data);
      end;
    end;
    release_entry(e);
  end;

  rule "fill is dropped"
    tracker[e].state = ENTRY_FILL
  ==>
  begin
    release_entry(e);
  end;
end;

ruleset w: WcbTag do
  rule "flush starts"
    wcb[w].state = WCB_MERGE & link_up
    & !(exists v: WcbTag do wcb[v].state = WCB_FLUSH & wcb[v].line = wcb[w].line end)
  ==>
  begin
    if write_copies(w) then
      error "a copy of an earlier flush under the tag is still in flight";
    end;
    wcb[w].state := WCB_FLUSH;
    wcb[w].send := true;
  end;

  rule "flush sends its data"
    wcb[w].state = WCB_FLUSH & wcb[w].send & link_room(to_host) >= WRITE_BEATS
  ==>
  var
    flit: Flit;
  begin
    for beat: WriteBeat do
      undefine flit;
      flit.kind := WRITE_DATA;
      flit.wcb_tag := w;
      flit.age := 0;
      flit.before_reset := false;
      flit.write_beat := beat;
      flit.line := wcb[w].line;
      copy_write_data(flit.write_data, wcb[w].data);
      push(to_host, flit);
    end;
    wcb[w].send := false;
  end;

  rule "flush times out"
    wcb[w].state = WCB_FLUSH & !wcb[w].send
    & (write_copy_lost(w) | !older_copies())
  ==>
  begin
    age_write_copies(w);
    wcb[w].send := true;
  end;
end;

rule "initialisation flit is sent"
  !link_up & init_send & link_room(to_host) > 0
==>
var
  flit: Flit;
begin
  undefine flit;
  flit.kind := INIT;
  flit.seq := init_seq;
  flit.before_reset := false;
  push(to_host, flit);
  init_send := false;
end;

-- The first init may time out while the host still holds it. Later repeats
-- follow a loss, which keeps the sequence inside its four model values.
rule "initialisation times out"
  !link_up & !init_send & init_seq < 3 & (init_seq = 0 | init_copies(init_seq) = 0)
==>
begin
  init_seq := init_seq + 1;
  init_send := true;
end;

rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  core_reset();
  init_seq := 0;

  -- flits in flight are left over from before the reset
  for position: 0..LINK_DEPTH-1 do
    if position < to_host.count then
      to_host.flit[position].before_reset := true;
      undefine to_host.flit[position].age;
    end;
    if position < from_host.count then
      from_host.flit[position].before_reset := true;
      undefine from_host.flit[position].age;
    end;
  end;
  for t: Tag do
    if host_read[t].held then
      host_read[t].before_reset := true;
      undefine host_read[t].age;
    end;
  end;
  for w: WcbTag do
    if host_write[w].held then
      host_write[w].before_reset := true;
      undefine host_write[w].age;
    end;
  end;

  -- writes that the host has not taken are lost with the reset
  if watch_armed then
    watch_due := memory[watch_line];
  end;
end;

-- Receive: an answer to an older copy is dropped, anything else unexpected is an error
rule "bridge receives a flit"
  from_host.count > 0
==>
var
  flit: Flit;
  e: Tag;
  w: WcbTag;
begin
  flit := from_host.flit[0];
  pop(from_host);

  -- until the initialisation answer of this reset every flit is dropped
  if !link_up then
    if flit.kind = INIT_ACK then
      if flit.seq = init_seq then
        link_up := true;
      end;
    end;
    return;
  end;

  if flit.before_reset & flit.kind != INIT_ACK then
    error "flit from before the reset arrives after the link came up";
  end;

  switch flit.kind
  case INIT_ACK:
    -- answer to a repeated initialisation flit

  case READ_DATA:
    e := flit.tag;
    if tracker[e].state = ENTRY_FREE then
      error "read data for a free tracker entry";
    end;
    if tracker[e].line != flit.line then
      error "read data for another line under a live tag";
    end;
    if flit.age = 0 then
      if tracker[e].state = ENTRY_FILL then
        error "read data for a complete entry";
      end;
      if tracker[e].send then
        error "read data for a request not yet sent";
      end;
      if tracker[e].got[flit.beat] then
        error "read data beat received twice";
      end;
      if any_beat(tracker[e].got) then
        assert isundefined(tracker[e].data) = isundefined(flit.read_data) "beats of one answer differ";
        if !isundefined(flit.read_data) then
          assert tracker[e].data = flit.read_data "beats of one answer differ";
        end;
      end;
      tracker[e].got[flit.beat] := true;
      copy_read_data(tracker[e].data, flit.read_data);
      if !tracker[e].prefetch then
        copy_read_data(rob[tracker[e].slot].data, flit.read_data);
      end;
      if all_beats(tracker[e].got) then
        tracker[e].state := ENTRY_FILL;
        if !tracker[e].prefetch then
          rob[tracker[e].slot].complete := true;
        end;
      end;
    end;

  case WRITE_ACK:
    w := flit.wcb_tag;
    if wcb[w].state != WCB_FLUSH then
      error "write acknowledge for an entry that is not flushing";
    end;
    if wcb[w].line != flit.line then
      error "write acknowledge for another line under a live tag";
    end;
    if flit.age = 0 then
      if wcb[w].send then
        error "write acknowledge before the flush was sent";
      end;
      wcb[w].state := WCB_FREE;
      wcb[w].send := false;
      undefine wcb[w].line;
      undefine wcb[w].data;
    end;

  else
    error "host sent a flit of a bridge kind";
  end;
end;

-- Host, serving what it holds in any order

rule "host receives a flit"
  to_host.count > 0 & (to_host.flit[0].kind = INIT -> link_room(from_host) > 0)
==>
var
  flit: Flit;
  answer: Flit;
  w: WcbTag;
begin
  flit := to_host.flit[0];
  pop(to_host);

  switch flit.kind
  case INIT:
    -- every earlier request is discarded before the answer
    for t: Tag do
      host_forget_read(t);
    end;
    for v: WcbTag do
      host_forget_write(v);
    end;
    undefine answer;
    answer.kind := INIT_ACK;
    answer.seq := flit.seq;
    answer.before_reset := flit.before_reset;
    push(from_host, answer);

  case READ_REQ:
    -- a newer generation replaces an older one
    host_read[flit.tag].held := true;
    copy_age(host_read[flit.tag].age, flit.age);
    host_read[flit.tag].before_reset := flit.before_reset;
    host_read[flit.tag].line := flit.line;
    assert host_reads() <= WINDOW "host holds more reads than its window";

  case WRITE_DATA:
    w := flit.wcb_tag;
    host_write[w].held := true;
    copy_age(host_write[w].age, flit.age);
    host_write[w].before_reset := flit.before_reset;
    host_write[w].line := flit.line;
    copy_write_data(host_write[w].data, flit.write_data);
    for beat: WriteBeat do
      host_write[w].got[beat] := false;
    end;
    host_write[w].got[flit.write_beat] := true;

  else
    error "bridge sent a flit of a host kind";
  end;
end;

ruleset t: Tag do
  rule "host answers a read"
    host_read[t].held & link_room(from_host) >= BEATS
  ==>
  var
    flit: Flit;
  begin
    for beat: Beat do
      undefine flit;
      flit.kind := READ_DATA;
      flit.tag := t;
      copy_age(flit.age, host_read[t].age);
      flit.before_reset := host_read[t].before_reset;
      flit.beat := beat;
      flit.line := host_read[t].line;
      if watched(flit.line) then
        flit.read_data := memory[flit.line];
      end;
      push(from_host, flit);
    end;
    host_forget_read(t);
  end;
end;

ruleset w: WcbTag do
  rule "host writes a line and acknowledges"
    host_write[w].held & all_write_beats(host_write[w].got) & link_room(from_host) > 0
  ==>
  var
    flit: Flit;
    line: Line;
  begin
    line := host_write[w].line;
    if watched(line) then
      switch host_write[w].data
      case OLDER:
        assert !memory[line] "host memory written back to data older than the watched write";
      case WITH_WATCHED:
        memory[line] := true;
      case NEWER:
      end;
    end;
    undefine flit;
    flit.kind := WRITE_ACK;
    flit.wcb_tag := w;
    copy_age(flit.age, host_write[w].age);
    flit.before_reset := host_write[w].before_reset;
    flit.line := line;
    push(from_host, flit);
    host_forget_write(w);
  end;
end;

-- Bad CRC: the receiver drops the flit
rule "flit to the host is lost"
  to_host.count > 0 & !loss_open() & !lost[to_host.flit[0].kind]
==>
begin
  lost[to_host.flit[0].kind] := true;
  pop(to_host);
end;

rule "flit from the host is lost"
  from_host.count > 0 & !loss_open() & !lost[from_host.flit[0].kind]
==>
begin
  lost[from_host.flit[0].kind] := true;
  pop(from_host);
end;

-- Ownership

invariant "every held ticket is queued once in its ID"
  forall k: Ticket do
    tickets[k].state != TICKET_FREE -> queued(k) = 1
  end;

invariant "a queued ticket is held"
  forall i: Id do
    forall position: Position do
      position < id_queue[i].count -> tickets[id_queue[i].ticket[position]].state != TICKET_FREE
    end
  end;

invariant "ROB readers match the tickets that read the slot"
  forall s: Slot do
    rob[s].state = SLOT_DATA -> rob[s].readers = slot_readers(s)
  end;

invariant "an undecided read holds its own reserved slot"
  forall k: Ticket do
    (tickets[k].state = TICKET_RETRY | tickets[k].state = TICKET_PARK)
      -> (rob[tickets[k].slot].state = SLOT_RESERVED
          & !exists j: Ticket do j != k & (tickets[j].state = TICKET_RETRY | tickets[j].state = TICKET_PARK)
                                 & tickets[j].slot = tickets[k].slot end)
  end;

invariant "a missed read reads a slot of its own line"
  forall k: Ticket do
    tickets[k].state = TICKET_MISS
      -> (rob[tickets[k].slot].state = SLOT_DATA & rob[tickets[k].slot].line = tickets[k].line)
  end;

invariant "a hit read holds its way"
  forall k: Ticket do
    tickets[k].state = TICKET_HIT -> cache[tickets[k].way].line = tickets[k].line
  end;

invariant "one live entry per line that no write has passed"
  forall a: Tag do
    forall b: Tag do
      (a != b & tracker[a].state != ENTRY_FREE & tracker[b].state != ENTRY_FREE
       & !tracker[a].stale & !tracker[b].stale)
        -> tracker[a].line != tracker[b].line
    end
  end;

invariant "a valid line has no live entry that no write has passed"
  forall w: Way do
    cache[w].valid
      -> !exists e: Tag do tracker[e].state != ENTRY_FREE & !tracker[e].stale
                           & tracker[e].line = cache[w].line end
  end;

invariant "a line in the WCB is invalid and its entries are stale"
  forall w: WcbTag do
    wcb[w].state != WCB_FREE
      -> (!exists v: Way do cache[v].valid & cache[v].line = wcb[w].line end
          & !exists e: Tag do tracker[e].state != ENTRY_FREE & !tracker[e].stale
                              & tracker[e].line = wcb[w].line end)
  end;

invariant "one open and one flushing WCB entry per line"
  forall a: WcbTag do
    forall b: WcbTag do
      (a != b & wcb[a].state != WCB_FREE & wcb[b].state = wcb[a].state) -> wcb[a].line != wcb[b].line
    end
  end;

invariant "the cache holds a line once"
  forall a: Way do
    forall b: Way do
      (a != b & cache[a].valid & cache[b].valid) -> cache[a].line != cache[b].line
    end
  end;

-- Deadlock: the verifier stops on a state in which no rule changes anything.
-- Once the target has made all its requests and the bridge and host are idle
-- with freeze low, the run has ended, and this rule keeps that state from
-- counting as a deadlock.
rule "run has ended"
  reads_left = 0 & writes_left = 0 & !freeze()
  & (forall k: Ticket do tickets[k].state = TICKET_FREE end)
  & (forall w: WcbTag do wcb[w].state = WCB_FREE end)
  & (forall e: Tag do tracker[e].state = ENTRY_FREE end)
  & to_host.count = 0 & from_host.count = 0
==>
begin
  finished := !finished;
end;
