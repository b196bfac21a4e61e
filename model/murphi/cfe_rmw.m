-- ============================================================================
-- cfe_rmw.m : slice read-modify-write pipeline, cycle model
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Constants
-- ----------------------------------------------------------------------------

-- FORWARD_AT_S2 and NOTIFY_ON_SEND select the decided rules. Set to 0, each
-- gives the earlier reading that fails.
const
  TRACKER_DEPTH     : 6;
  FREE_AFTER_PASSES : 2;
  FORWARD_AT_S2     : 1;
  NOTIFY_ON_SEND    : 1;
  EARLIER           : -1;
  ZERO_TIME         : -2;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

-- Versions are kept relative to the SRAM copy of the flow, so the stored
-- record is always version 0. Anything older than that reads as EARLIER.
type
  Flow     : scalarset(2);
  Bank     : 0..1;
  Entry    : scalarset(TRACKER_DEPTH);
  Stage    : 1..8;
  Version  : EARLIER..7;
  Time     : ZERO_TIME..7;
  Distance : 2..6;
  Passes   : 0..FREE_AFTER_PASSES;

  Notify : record
    valid : boolean;
    time  : Time;
  end;

  Word : record
    version : Version;
    notify  : Notify;
  end;

  Source : enum { FROM_SRAM, FROM_TRACKER };

  Event : record
    busy     : boolean;
    flow     : Flow;
    entry    : Entry;
    source   : Source;
    older    : Entry;
    distance : Distance;
    expect   : Version;
    history  : boolean;
    word     : Word;
    notify   : Notify;
  end;

  Slot : enum { FREE, ISSUED, FILLED, WRITTEN };

  TrackerEntry : record
    slot   : Slot;
    flow   : Flow;
    word   : Word;
    passes : Passes;
  end;

  Waiting : record
    flow  : Flow;
    dwell : 1..3;
  end;

  Pipeline : array [Stage] of Event;
  Tracker  : array [Entry] of TrackerEntry;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

-- issued, seen and sent are ghost state: events of each flow past S1,
-- whether any has passed, and the version of the last event of each flow
-- whose record went out.
var
  odd       : boolean;
  ready     : boolean;
  waiting   : 0..2;
  skid      : array [0..1] of Waiting;
  pipe      : Pipeline;
  tracker   : Tracker;
  sram      : array [Flow] of Word;
  read_data : Word;
  issued    : array [Flow] of Version;
  seen      : array [Flow] of boolean;
  sent      : array [Flow] of Time;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

-- Both flows sit in bank 0 (flows 0 and 2 of the slice), so every read and
-- write goes to the same single-port macro.
function BankOf(flow : Flow) : Bank;
begin
  return 0;
end;

-- stage at which the older event's register holds each field group
function Produced(use : Stage) : Stage;
begin
  switch use
    case 3: return 4;
    case 4: return 6;
  else
    return 7;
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

procedure AgeWord(var word : Word; base : Version);
begin
  if !isundefined(word.version) then
    word.version := Age(word.version, base);
  endif;
  if !isundefined(word.notify.time) then
    word.notify.time := AgeTime(word.notify.time, base);
  endif;
end;

procedure ClearEvent(var event : Event);
begin
  undefine event;
  event.busy := false;
end;

procedure ClearEntry(var entry : TrackerEntry);
begin
  undefine entry;
  entry.slot := FREE;
end;

-- field group read at a use stage from the source named in S1
-- The event two stages ahead supplies its S3 and S5 results and its S6 rate
-- average from its own stage registers, the bypasses that close the loops.
-- Every other forwarded field comes from the older event's tracker entry.
procedure Fetch(use : Stage; var event : Event; var past : Pipeline;
                var entries : Tracker; var result : Word);
var
  position : 0..14;
begin
  undefine result;
  if event.source = FROM_SRAM then
    result := event.word;
    return;
  endif;
  if FORWARD_AT_S2 = 1 & event.distance = 6 then
    result := event.word;
    return;
  endif;

  position := use + event.distance;
  if event.distance = 2 & use < 6 then
    assert past[position].busy "older event missing from its named stage";
    assert past[position].entry = event.older
      "named stage holds another event";
    assert position >= Produced(use)
      "field taken before the older event produced it";
    result.version      := past[position].expect + 1;
    result.notify.valid := true;
  else
    assert entries[event.older].slot = FILLED
           | entries[event.older].slot = WRITTEN
      "forwarded from a tracker entry that is not filled";
    assert entries[event.older].flow = event.flow
      "forwarded from an entry of another flow";
    result := entries[event.older].word;
  endif;
end;

-- shift every version of one flow down by the SRAM copy's version
procedure Rebase();
var
  base : Version;
begin
  for flow : Flow do
    base := sram[flow].version;
    if base != 0 then
      AgeWord(sram[flow], base);
      issued[flow] := Age(issued[flow], base);
      sent[flow]   := AgeTime(sent[flow], base);

      for k : Stage do
        if pipe[k].busy then
          if pipe[k].flow = flow then
            if !isundefined(pipe[k].expect) then
              pipe[k].expect := Age(pipe[k].expect, base);
            endif;
            AgeWord(pipe[k].word, base);
            if !isundefined(pipe[k].notify.time) then
              pipe[k].notify.time := AgeTime(pipe[k].notify.time, base);
            endif;
          endif;
        endif;
      endfor;

      for e : Entry do
        if tracker[e].slot != FREE then
          if tracker[e].flow = flow then
            AgeWord(tracker[e].word, base);
          endif;
        endif;
      endfor;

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

-- After the walker every row holds zeros, and the phase at init_done is left
-- open.
ruleset start_odd : boolean do
  startstate "init_done"
  begin
    odd     := start_odd;
    ready   := true;
    waiting := 0;
    undefine skid;

    for k : Stage do
      ClearEvent(pipe[k]);
    endfor;
    for e : Entry do
      ClearEntry(tracker[e]);
    endfor;

    for flow : Flow do
      sram[flow].version      := 0;
      sram[flow].notify.valid := false;
      sram[flow].notify.time  := ZERO_TIME;
      issued[flow]            := 0;
      seen[flow]              := false;
      sent[flow]              := ZERO_TIME;
    endfor;
    undefine read_data;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

-- Every rule firing is one cycle. The inputs are the port's valid and flow
-- and whether the output queue is full for the event in S6.
ruleset arrive : boolean; arrive_flow : Flow; full : boolean do
rule "cycle"
  (!arrive | ready) & (!full | pipe[6].busy)
==>
var
  was_pipe    : Pipeline;
  was_tracker : Tracker;
  was_sram    : array [Flow] of Word;
  was_read    : Word;
  was_sent    : array [Flow] of Time;
  read_bank   : -1..1;
  found       : boolean;
  newest      : Stage;
  chosen      : Entry;
  owner       : 0..8;
  fetched     : Word;
  sending     : boolean;
  depart      : boolean;
begin
  was_pipe    := pipe;
  was_tracker := tracker;
  was_sram    := sram;
  was_read    := read_data;
  was_sent    := sent;
  read_bank   := -1;
  undefine read_data;

  -- tracker freeing
  if was_pipe[1].busy then
    for e : Entry do
      if was_tracker[e].slot = WRITTEN then
        if was_tracker[e].passes + 1 >= FREE_AFTER_PASSES then
          ClearEntry(tracker[e]);
        else
          tracker[e].passes := was_tracker[e].passes + 1;
        endif;
      endif;
    endfor;
  endif;

  -- S1 lookup, select, allocation and read
  if was_pipe[1].busy then
    alias event : pipe[1] do
      assert !odd "event in S1 on an odd phase";

      found := false;
      for e : Entry do
        if (was_tracker[e].slot = ISSUED | was_tracker[e].slot = FILLED)
           & was_tracker[e].flow = event.flow then
          owner := 0;
          for k := 2 to 8 do
            if was_pipe[k].busy then
              if was_pipe[k].entry = e then
                owner := k;
              endif;
            endif;
          endfor;
          assert owner != 0 "tracker entry in flight without its event";
          if !found | owner < newest then
            found  := true;
            newest := owner;
            chosen := e;
          endif;
        endif;
      endfor;

      if found then
        assert newest = 3 | newest = 5 | newest = 7
          "older event at an even stage";
        event.source   := FROM_TRACKER;
        event.older    := chosen;
        event.distance := newest - 1;
      else
        event.source := FROM_SRAM;
      endif;

      cover found & event.distance = 2 "forwarded from two stages ahead";
      cover found & event.distance = 4 "forwarded from four stages ahead";
      cover found & event.distance = 6 "forwarded from six stages ahead";
      cover !found
        & exists e : Entry do
            was_tracker[e].slot = WRITTEN & was_tracker[e].flow = event.flow
            & was_tracker[e].passes = 0
          endexists
        "SRAM read in the slot after the same flow's write";

      found := false;
      for e : Entry do
        if !found & was_tracker[e].slot = FREE then
          found       := true;
          event.entry := e;
        endif;
      endfor;
      assert found "tracker full at allocation";
      cover forall e : Entry do
              was_tracker[e].slot != FREE | e = event.entry
            endforall
        "last free tracker entry taken";

      tracker[event.entry].slot := ISSUED;
      tracker[event.entry].flow := event.flow;

      read_data := was_sram[event.flow];
      read_bank := BankOf(event.flow);

      event.expect       := issued[event.flow];
      event.history      := seen[event.flow];
      issued[event.flow] := issued[event.flow] + 1;
      seen[event.flow]   := true;
    endalias;
  endif;

  -- S2 capture
  -- The event six stages ahead has filled its entry one cycle earlier, and
  -- the entry can be freed before this event's S6, so its record is
  -- registered here like SRAM data.
  if was_pipe[2].busy then
    alias event : was_pipe[2] do
      if event.source = FROM_SRAM then
        assert !isundefined(was_read.version)
          "SRAM data taken outside the cycle after its read";
        pipe[2].word := was_read;
      elsif FORWARD_AT_S2 = 1 & event.distance = 6 then
        assert was_tracker[event.older].slot = FILLED
          "forwarded from a tracker entry that is not filled";
        assert was_tracker[event.older].flow = event.flow
          "forwarded from an entry of another flow";
        pipe[2].word := was_tracker[event.older].word;
      endif;
    endalias;
  endif;

  -- S3 to S5 field groups
  for use := 3 to 5 do
    if was_pipe[use].busy then
      Fetch(use, was_pipe[use], was_pipe, was_tracker, fetched);
      assert fetched.version = was_pipe[use].expect
        "field group read a stale version";
      if use = 3 then
        assert fetched.notify.valid = was_pipe[use].history
          "valid flag disagrees with the flow's history";
      endif;
    endif;
  endfor;

  -- S6 notification decision and tracker fill
  if was_pipe[6].busy then
    alias event : pipe[6] do
      Fetch(6, was_pipe[6], was_pipe, was_tracker, fetched);
      assert fetched.version = event.expect "field group read a stale version";
      assert fetched.notify.time = was_sent[event.flow]
        "notification time is not that of the last record sent";
      assert fetched.notify.valid = event.history
        "valid flag disagrees with the flow's history";

      sending := !full;
      cover full "record dropped on a full queue";
      cover full & was_sent[event.flow] = ZERO_TIME
        "first record of a flow dropped";
      event.notify.valid := true;
      if sending | NOTIFY_ON_SEND = 0 then
        event.notify.time := event.expect + 1;
      else
        event.notify.time := fetched.notify.time;
      endif;
      if sending then
        sent[event.flow] := event.expect + 1;
      endif;

      assert was_tracker[event.entry].slot = ISSUED
        "tracker entry filled twice";
      tracker[event.entry].slot         := FILLED;
      tracker[event.entry].word.version := event.expect + 1;
      tracker[event.entry].word.notify  := event.notify;
    endalias;
  endif;

  -- S8 SRAM write
  if was_pipe[8].busy then
    alias event : was_pipe[8] do
      assert odd "SRAM written on an even phase";
      assert read_bank != BankOf(event.flow)
        "bank read and written in one cycle";
      assert event.expect = was_sram[event.flow].version
        "SRAM writes of a flow out of order";
      sram[event.flow].version := event.expect + 1;
      sram[event.flow].notify  := event.notify;

      assert was_tracker[event.entry].slot = FILLED
        "SRAM written before the tracker fill";
      tracker[event.entry].slot   := WRITTEN;
      tracker[event.entry].passes := 0;
    endalias;
  endif;

  -- pipeline advance
  for k := 8 to 2 by -1 do
    pipe[k] := pipe[k - 1];
  endfor;

  depart := odd & waiting > 0;
  ClearEvent(pipe[1]);
  if depart then
    pipe[1].busy := true;
    pipe[1].flow := skid[0].flow;
    skid[0] := skid[1];
    undefine skid[1];
    waiting := waiting - 1;
  endif;

  -- S0 hold and ingress
  for i := 0 to 1 do
    if i < waiting then
      assert skid[i].dwell < 3 "event held in S0 past three cycles";
      cover skid[i].dwell = 1 "event held in S0 for a second cycle";
      cover skid[i].dwell = 2 "event held in S0 for a third cycle";
      skid[i].dwell := skid[i].dwell + 1;
    endif;
  endfor;

  -- ready is registered, so one more event can land while it falls
  ready := waiting = 0;
  if arrive then
    assert waiting < 2 "skid buffer overflow";
    skid[waiting].flow  := arrive_flow;
    skid[waiting].dwell := 1;
    waiting := waiting + 1;
  endif;

  odd := !odd;
  Rebase();
end;
endruleset;

-- ----------------------------------------------------------------------------
-- Invariants
-- ----------------------------------------------------------------------------

invariant "every event past S1 owns a tracker entry of its flow"
  forall k : Stage do
    (pipe[k].busy & k > 1) ->
      (tracker[pipe[k].entry].slot != FREE
       & tracker[pipe[k].entry].flow = pipe[k].flow)
  endforall;

invariant "no two events share a tracker entry"
  forall j : Stage do forall k : Stage do
    (j < k & j > 1 & pipe[j].busy & pipe[k].busy)
      -> pipe[j].entry != pipe[k].entry
  endforall endforall;

invariant "S1 holds events only in even cycles"
  pipe[1].busy -> !odd;

liveness "pipeline and skid buffer can drain"
  waiting = 0 & forall k : Stage do !pipe[k].busy endforall;
