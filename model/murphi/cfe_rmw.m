-- ============================================================================
-- cfe_rmw.m : slice read-modify-write pipeline, cycle model
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Constants
-- ----------------------------------------------------------------------------

-- The switches are set as the RTL is built. The mutants in Makefile.inc
-- change one of them at a time.
const
  TRACKER_DEPTH  : 6;
  FORWARD_AT_S2  : 1;
  NOTIFY_ON_SEND : 1;
  STORE_HOLD     : 1;
  WRITE_STAGE    : 10;
  LAST_STAGE     : 10;
  EARLIER        : -1;
  ZERO_TIME      : -2;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

-- Versions are kept relative to the SRAM copy of the flow, so the stored
-- record is always version 0. Anything older than that reads as EARLIER.
type
  Flow    : scalarset(2);
  Bank    : 0..1;
  Stage   : 0..LAST_STAGE;
  Slot    : 0..TRACKER_DEPTH - 1;
  Ahead   : 0..8;
  Version : EARLIER..7;
  Time    : ZERO_TIME..7;

  Group : enum { ARRIVAL, AVERAGES, NOTIFY_TIME, RATE };

  Word : record
    arrival : Version;
    average : Version;
    rate    : Version;
    valid   : boolean;
    time    : Time;
  end;

  Event : record
    busy    : boolean;
    flow    : Flow;
    slot    : Slot;
    ahead   : Ahead;
    expect  : Version;
    history : boolean;
    last    : Word;
    notify  : Time;
  end;

  Hold : enum { FREE, ISSUED, FILLED };

  TrackerEntry : record
    hold    : Hold;
    flow    : Flow;
    arrival : Version;
    average : Version;
    time    : Time;
  end;

  Pipeline : array [Stage] of Event;
  Tracker  : array [Slot] of TrackerEntry;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

-- Tracker slots are kept in allocation order, so slot 0 is always the one
-- the allocation counter points at. The hold and flow of each entry, and
-- issued, seen and sent, are ghost state: events of each flow past S1,
-- whether any has passed, and the version of the last event of each flow
-- whose record went out.
var
  ready        : boolean;
  pipe         : Pipeline;
  tracker      : Tracker;
  store        : Slot;
  write_record : Word;
  write_flow   : Flow;
  sram         : array [Flow] of Word;
  read_data    : Word;
  issued       : array [Flow] of Version;
  seen         : array [Flow] of boolean;
  sent         : array [Flow] of Time;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

-- Both flows sit in bank 0 (flows 0 and 2 of the slice), so every read and
-- write goes to the same single-port macro.
function BankOf(flow : Flow) : Bank;
begin
  return 0;
end;

-- first stage in which an event's own new value of the group exists
function Produced(group : Group) : Stage;
begin
  switch group
    case ARRIVAL:     return 1;
    case AVERAGES:    return 5;
    case NOTIFY_TIME: return 6;
  else
    return 8;
  endswitch;
end;

function Age(value : Version; base : Version) : Version;
begin
  if value - base < EARLIER then
    return EARLIER;
  endif;
  return value - base;
end;

function AgeTime(value : Time; base : Version) : Time;
begin
  if value = ZERO_TIME then
    return ZERO_TIME;
  endif;
  if value - base < EARLIER then
    return EARLIER;
  endif;
  return value - base;
end;

procedure AgeVersion(var value : Version; base : Version);
begin
  if !isundefined(value) then
    value := Age(value, base);
  endif;
end;

procedure AgeStamp(var value : Time; base : Version);
begin
  if !isundefined(value) then
    value := AgeTime(value, base);
  endif;
end;

procedure AgeWord(var word : Word; base : Version);
begin
  AgeVersion(word.arrival, base);
  AgeVersion(word.average, base);
  AgeVersion(word.rate, base);
  AgeStamp(word.time, base);
end;

procedure ClearEvent(var event : Event);
begin
  undefine event;
  event.busy := false;
end;

procedure ClearEntry(var entry : TrackerEntry);
begin
  undefine entry;
  entry.hold := FREE;
end;

-- a field group taken from the stage registers or adders of an older event
function Forward(group : Group; position : Stage; flow : Flow;
                 var past : Pipeline) : Time;
begin
  assert past[position].busy
    "forwarded from a stage that holds no event";
  assert past[position].flow = flow
    "forwarded from a stage that holds another flow";
  assert position >= Produced(group)
    "field taken before the older event produced it";
  if group = NOTIFY_TIME then
    return past[position].notify;
  endif;
  return past[position].expect + 1;
end;

-- The store port reads the entry named by the slot of the last event to
-- pass S6. It must name a filled entry of the reading event's flow.
procedure ReadStore(flow : Flow; var slot : Slot; var entries : Tracker;
                    var entry : TrackerEntry);
var
  holds : boolean;
begin
  holds := false;
  if !isundefined(slot) then
    if entries[slot].hold = FILLED then
      holds := entries[slot].flow = flow;
    endif;
  endif;
  assert holds "tracker store does not hold a record of the flow";
  entry := entries[slot];
end;

-- shift every version of one flow down by the SRAM copy's version
procedure Rebase();
var
  base : Version;
begin
  for flow : Flow do
    base := sram[flow].arrival;
    if base != 0 then
      AgeWord(sram[flow], base);
      issued[flow] := Age(issued[flow], base);
      sent[flow]   := AgeTime(sent[flow], base);

      for k : Stage do
        if pipe[k].busy then
          if pipe[k].flow = flow then
            AgeVersion(pipe[k].expect, base);
            AgeWord(pipe[k].last, base);
            AgeStamp(pipe[k].notify, base);
          endif;
        endif;
      endfor;

      for s : Slot do
        if tracker[s].hold != FREE then
          if tracker[s].flow = flow then
            AgeVersion(tracker[s].arrival, base);
            AgeVersion(tracker[s].average, base);
            AgeStamp(tracker[s].time, base);
          endif;
        endif;
      endfor;

      if !isundefined(write_flow) then
        if write_flow = flow then
          AgeWord(write_record, base);
        endif;
      endif;

      if pipe[2].busy then
        if pipe[2].flow = flow then
          AgeWord(read_data, base);
        endif;
      endif;
    endif;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Reset state
-- ----------------------------------------------------------------------------

-- After the walker every row holds zeros. ev_ready is low in the first
-- cycle with init_done.
startstate "init_done"
begin
  ready := false;

  for k : Stage do
    ClearEvent(pipe[k]);
  endfor;
  for s : Slot do
    ClearEntry(tracker[s]);
  endfor;
  undefine store;
  undefine write_record;
  undefine write_flow;

  for flow : Flow do
    sram[flow].arrival := 0;
    sram[flow].average := 0;
    sram[flow].rate    := 0;
    sram[flow].valid   := false;
    sram[flow].time    := ZERO_TIME;
    issued[flow]       := 0;
    seen[flow]         := false;
    sent[flow]         := ZERO_TIME;
  endfor;
  undefine read_data;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

-- Every rule firing is one cycle. The inputs are the port's valid and flow
-- and whether the record of the event in S6 is dropped. A full queue and
-- a failed minimum-interval test act alike on the flow record.
ruleset arrive : boolean; arrive_flow : Flow; drop : boolean do
rule "cycle"
  (!arrive | ready) & (!drop | pipe[6].busy)
==>
var
  was_pipe    : Pipeline;
  was_tracker : Tracker;
  was_store   : Slot;
  was_record  : Word;
  was_flow    : Flow;
  was_sram    : array [Flow] of Word;
  was_read    : Word;
  was_sent    : array [Flow] of Time;
  read_bank   : -1..1;
  allocated   : boolean;
  loaded      : boolean;
  matches     : 0..4;
  held        : 0..TRACKER_DEPTH;
  entry       : TrackerEntry;
  sending     : boolean;
  rotated     : Tracker;
begin
  was_pipe    := pipe;
  was_tracker := tracker;
  undefine was_store;
  if !isundefined(store) then
    was_store := store;
  endif;
  was_record  := write_record;
  undefine was_flow;
  if !isundefined(write_flow) then
    was_flow := write_flow;
  endif;
  was_sram    := sram;
  was_read    := read_data;
  was_sent    := sent;
  read_bank   := -1;
  allocated   := false;
  loaded      := false;
  undefine read_data;

  -- bank controls
  -- One address register serves read and write, registered from S0 for
  -- the read and from S9 for the write.
  assert !(was_pipe[0].busy & was_pipe[9].busy)
    "read and write controls registered in one cycle";

  -- S1 select, allocation and read
  if was_pipe[1].busy then
    alias event : pipe[1] do
      assert ready "event in S1 while ev_ready is low";

      -- newest match wins
      event.ahead := 0;
      matches     := 0;
      for distance := 8 to 2 by -2 do
        if was_pipe[1 + distance].busy then
          if was_pipe[1 + distance].flow = event.flow then
            event.ahead := distance;
            matches     := matches + 1;
          endif;
        endif;
      endfor;

      cover event.ahead = 2 "forwarded from two cycles ahead";
      cover event.ahead = 4 "forwarded from four cycles ahead";
      cover event.ahead = 6 "forwarded from six cycles ahead";
      cover event.ahead = 8 "forwarded from eight cycles ahead";
      cover matches >= 2 "nearest of several older events taken";

      assert was_tracker[0].hold = FREE
        "tracker slot taken while its entry is still read";
      held := 0;
      for s : Slot do
        if was_tracker[s].hold != FREE then
          held := held + 1;
        endif;
      endfor;
      cover held = 3 "slot taken while three other entries are held";

      event.slot  := 0;
      allocated   := true;
      tracker[0].hold    := ISSUED;
      tracker[0].flow    := event.flow;
      tracker[0].arrival := issued[event.flow] + 1;

      read_data := was_sram[event.flow];
      read_bank := BankOf(event.flow);

      event.expect       := issued[event.flow];
      event.history      := seen[event.flow];
      issued[event.flow] := issued[event.flow] + 1;
      seen[event.flow]   := true;
    endalias;
  endif;

  -- S2 select
  -- Read data is registered for every event except those six and eight
  -- ahead, and the nearer two replace only arrival, delay and valid here.
  if was_pipe[2].busy then
    alias event : pipe[2] do
      if event.ahead = 6 then
        ReadStore(event.flow, was_store, was_tracker, entry);
        event.last.arrival := entry.arrival;
        if FORWARD_AT_S2 = 1 then
          event.last.average := entry.average;
          event.last.time    := entry.time;
          event.last.rate    := Forward(RATE, 8, event.flow, was_pipe);
        endif;
        event.last.valid := true;
      elsif event.ahead = 8 then
        assert !isundefined(was_flow) "write record taken when empty";
        assert was_flow = event.flow "write record holds another flow";
        event.last := was_record;
      else
        assert !isundefined(was_read.arrival)
          "SRAM data taken outside the cycle after its read";
        event.last := was_read;
        if event.ahead = 2 then
          event.last.arrival := Forward(ARRIVAL, 4, event.flow, was_pipe);
          event.last.valid   := true;
        elsif event.ahead = 4 then
          event.last.arrival := Forward(ARRIVAL, 6, event.flow, was_pipe);
          event.last.valid   := true;
        endif;
      endif;
    endalias;
  endif;

  -- S3 arrival, delay and valid used, averages and time forwarded
  if was_pipe[3].busy then
    alias event : pipe[3] do
      assert event.last.arrival = event.expect
        "last arrival and delay read a stale version";
      assert event.last.valid = event.history
        "valid flag disagrees with the flow's history";
      undefine event.last.arrival;
      undefine event.last.valid;
      undefine event.history;

      if event.ahead = 2 then
        event.last.average := Forward(AVERAGES, 5, event.flow, was_pipe);
      elsif event.ahead = 4 | (FORWARD_AT_S2 = 0 & event.ahead = 6) then
        ReadStore(event.flow, was_store, was_tracker, entry);
        event.last.average := entry.average;
        event.last.time    := entry.time;
      endif;
    endalias;
  endif;

  -- S4 averages used, rate forwarded
  if was_pipe[4].busy then
    alias event : pipe[4] do
      assert event.last.average = event.expect
        "gradient and marked averages read a stale version";
      undefine event.last.average;

      if event.ahead = 4 | (FORWARD_AT_S2 = 0 & event.ahead = 6) then
        event.last.rate := Forward(RATE, 8, event.flow, was_pipe);
      endif;
    endalias;
  endif;

  -- S5 notification time forwarded and tested
  if was_pipe[5].busy then
    alias event : pipe[5] do
      if event.ahead = 2 then
        event.last.time := Forward(NOTIFY_TIME, 7, event.flow, was_pipe);
      endif;
      assert event.last.time = was_sent[event.flow]
        "notification time is not that of the last record sent";
    endalias;
  endif;

  -- S6 queue decision, new notification time, tracker fill
  if was_pipe[6].busy then
    alias event : pipe[6] do
      if event.ahead = 2 then
        event.last.rate := Forward(RATE, 8, event.flow, was_pipe);
      endif;

      sending := !drop;
      cover drop "record dropped";
      cover drop & was_sent[event.flow] = ZERO_TIME
        "first record of a flow dropped";
      if sending | NOTIFY_ON_SEND = 0 then
        event.notify := event.expect + 1;
      else
        event.notify := event.last.time;
      endif;
      if sending then
        sent[event.flow] := event.expect + 1;
      endif;
      undefine event.last.time;
      undefine event.ahead;

      assert was_tracker[event.slot].hold = ISSUED
        & was_tracker[event.slot].flow = event.flow
        "tracker entry filled when not issued to the event";
      tracker[event.slot].hold    := FILLED;
      tracker[event.slot].average := event.expect + 1;
      tracker[event.slot].time    := event.notify;
      store := event.slot;
    endalias;
  elsif STORE_HOLD = 0 then
    undefine store;
  endif;

  -- S7 rate average used
  if was_pipe[7].busy then
    alias event : pipe[7] do
      assert event.last.rate = event.expect
        "rate average read a stale version";
      undefine event.last.rate;
      undefine event.notify;
    endalias;
  endif;

  -- S8 write record registered, last read of the entry
  if was_pipe[8].busy then
    alias event : pipe[8] do
      ReadStore(event.flow, was_store, was_tracker, entry);
      write_record.arrival := entry.arrival;
      write_record.average := entry.average;
      write_record.time    := entry.time;
      write_record.rate    := event.expect + 1;
      write_record.valid   := true;
      write_flow           := event.flow;
      loaded               := true;

      ClearEntry(tracker[event.slot]);
      if !isundefined(store) then
        if store = event.slot then
          undefine store;
        endif;
      endif;
      undefine event.slot;
    endalias;
  endif;

  -- SRAM write
  if was_pipe[WRITE_STAGE].busy then
    alias event : was_pipe[WRITE_STAGE] do
      assert !ready "SRAM written while ev_ready is high";
      assert read_bank != BankOf(event.flow)
        "bank read and written in one cycle";
      assert event.expect = was_sram[event.flow].arrival
        "SRAM writes of a flow out of order";
      assert !isundefined(was_flow) "write record empty at the write";
      assert was_flow = event.flow
        & was_record.arrival = event.expect + 1
        & was_record.average = event.expect + 1
        & was_record.rate = event.expect + 1
        "write record holds another event's record";
      sram[event.flow] := was_record;

      cover pipe[0].busy & pipe[0].flow = event.flow
        "SRAM read in the cycle after the same flow's write";
    endalias;
    if !loaded then
      undefine write_record;
      undefine write_flow;
    endif;
  endif;

  -- pipeline advance and port transfer
  for k := LAST_STAGE to 1 by -1 do
    pipe[k] := pipe[k - 1];
  endfor;
  ClearEvent(pipe[0]);
  if arrive then
    cover was_pipe[1].busy "events transferred on consecutive ready cycles";
    pipe[0].busy := true;
    pipe[0].flow := arrive_flow;
  endif;
  ready := !ready;

  -- slot counter step, kept as a rotation of the tracker
  if allocated then
    for s : Slot do
      rotated[s] := tracker[(s + 1) % TRACKER_DEPTH];
    endfor;
    tracker := rotated;
    for k := 2 to 8 do
      if pipe[k].busy then
        pipe[k].slot := (pipe[k].slot + TRACKER_DEPTH - 1) % TRACKER_DEPTH;
      endif;
    endfor;
    if !isundefined(store) then
      store := (store + TRACKER_DEPTH - 1) % TRACKER_DEPTH;
    endif;
  endif;

  Rebase();
end;
endruleset;

-- ----------------------------------------------------------------------------
-- Invariants
-- ----------------------------------------------------------------------------

invariant "every event in S2 to S8 holds a tracker entry of its flow"
  forall k : Stage do
    (pipe[k].busy & k >= 2 & k <= 8) ->
      (tracker[pipe[k].slot].hold != FREE
       & tracker[pipe[k].slot].flow = pipe[k].flow)
  endforall;

invariant "no two events share a tracker entry"
  forall j : Stage do forall k : Stage do
    (j < k & j >= 2 & k <= 8 & pipe[j].busy & pipe[k].busy)
      -> pipe[j].slot != pipe[k].slot
  endforall endforall;

invariant "S1 holds events only while ev_ready is high"
  pipe[1].busy -> ready;

liveness "pipeline can drain"
  forall k : Stage do !pipe[k].busy endforall;
