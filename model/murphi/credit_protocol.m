-- SIZES (the design value follows each)
const
  QUEUE_WORDS: 3;                -- partition queue, 64
  DESC_ENTRIES: 2;               -- descriptor FIFO, 8
  TOP_WORDS: 3;                  -- top queue, 128
  SHORT_WORDS: 2;                -- shortest packet, 9
  LONG_WORDS: 4;                 -- longer than a top queue, up to 1,153
  LINK_WORDS: 1;                 -- words in flight on the link
  RESETS: 0;                     -- rst_n assertions in traffic

-- RULES UNDER TEST
const
  START_RULE: true;              -- start on min(W, top queue) credit
  RESERVATION: true;             -- a packet that lacked credit holds its top queue
  CREDIT_AT_TOP: true;           -- word credit returns once the top registers the word
  CLOSE_AT_LENGTH: true;         -- the open packet closes at word W or at last
  READY_FALLS_AFTER_CLEAR: true; -- fabric_ready falls once the credit outputs are clear

-- ENVIRONMENT
-- Input 0 sends to both top queues, input 1 to top queue 0 only.
const
  MALFORMED: true;               -- early last, extra words, invalid headers
  SECOND_SENDER_BOTH: false;     -- input 1 also sends to top queue 1

const
  NONE: 2;

type
  input_t: 0..1;
  sel_t: 0..1;
  owner_t: 0..NONE;
  count_t: 0..LONG_WORDS + 1;
  word_credit_t: 0..QUEUE_WORDS;
  desc_credit_t: 0..DESC_ENTRIES;
  top_credit_t: 0..TOP_WORDS;
  link_count_t: 0..LINK_WORDS;
  mode_t: enum { IDLE, FORWARD, DROP, DROP_OPEN };
  phase_t: enum { HELD, WAKING, RUN, ASSERTED };

  descriptor_t: record
    words: count_t;              -- W
    written: count_t;            -- real words written so far
    open: boolean;               -- still written by its ingress
  end;

  fifo_t: record
    entry: array [0..DESC_ENTRIES - 1] of descriptor_t;
    count: desc_credit_t;
  end;

  sender_t: record
    ready: boolean;              -- in{p}_sender_ready
    word_credit: array [sel_t] of word_credit_t;
    desc_credit: array [sel_t] of desc_credit_t;
    busy: boolean;
    sel: sel_t;
    words: count_t;
    sent: count_t;
  end;

  ingress_t: record
    mode: mode_t;
    sel: sel_t;
    words: count_t;
    position: count_t;
  end;

  link_word_t: record
    input: input_t;
    sel: sel_t;
    filler: boolean;
  end;

  link_t: record
    busy: boolean;
    input: input_t;
    sel: sel_t;
    packet: descriptor_t;
    sent: count_t;
    credit: array [sel_t] of top_credit_t;
    reserved: array [sel_t] of owner_t;
  end;

var
  phase: phase_t;
  fabric_ready: boolean;
  grant: boolean;                -- core out of reset for two cycles
  resets_left: 0..RESETS;
  sender: array [input_t] of sender_t;
  ingress: array [input_t] of ingress_t;
  fifo: array [input_t] of array [sel_t] of fifo_t;
  owed_word: array [input_t] of array [sel_t] of word_credit_t;
  owed_desc: array [input_t] of array [sel_t] of desc_credit_t;
  pulse_word: array [input_t] of array [sel_t] of boolean;
  pulse_desc: array [input_t] of array [sel_t] of boolean;
  link: link_t;
  channel: array [0..LINK_WORDS - 1] of link_word_t;
  channel_count: link_count_t;
  top: array [sel_t] of top_credit_t;
  waiting: array [sel_t] of owner_t;   -- first packet that lacked credit

-- HELPERS
function Uses(i: input_t; s: sel_t): boolean;
begin
  return i = 0 | s = 0 | SECOND_SENDER_BOTH;
end;

function Min(a: count_t; b: count_t): count_t;
begin
  if a < b then return a; else return b; end;
end;

function LinkHolds(i: input_t; s: sel_t): boolean;
begin
  return link.busy & link.input = i & link.sel = s;
end;

function QueueWords(i: input_t; s: sel_t): 0..QUEUE_WORDS * 4;
var n: 0..QUEUE_WORDS * 4;
begin
  n := 0;
  for k: 0..DESC_ENTRIES - 1 do
    if k < fifo[i][s].count then
      n := n + fifo[i][s].entry[k].written;
    end;
  end;
  if LinkHolds(i, s) then
    n := n + link.packet.written - Min(link.sent, link.packet.written);
  end;
  return n;
end;

function ChannelWords(i: input_t; s: sel_t; real_only: boolean): link_count_t;
var n: link_count_t;
begin
  n := 0;
  for k: 0..LINK_WORDS - 1 do
    if k < channel_count then
      if channel[k].input = i & channel[k].sel = s & !(real_only & channel[k].filler) then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function ChannelTo(s: sel_t): link_count_t;
var n: link_count_t;
begin
  n := 0;
  for k: 0..LINK_WORDS - 1 do
    if k < channel_count then
      if channel[k].sel = s then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function AnyPulse(): boolean;
begin
  return exists i: input_t do exists s: sel_t do
    pulse_word[i][s] | pulse_desc[i][s]
  end end;
end;

function Needed(words: count_t): count_t;
begin
  if START_RULE then
    return Min(words, TOP_WORDS);
  else
    return 1;
  end;
end;

function CanStart(i: input_t; s: sel_t): boolean;
begin
  return link.credit[s] >= Needed(fifo[i][s].entry[0].words);
end;

-- A sender ends its packet with last. Input 0 may end a long packet one word early or a
-- short packet one word late, and sends invalid headers. Input 1 may end a short packet on
-- its header.
function LastAllowed(i: input_t; position: count_t; words: count_t; last: boolean): boolean;
begin
  if !MALFORMED then
    return last = (position = words);
  elsif position < words then
    return !last
           | (i = 0 & words = LONG_WORDS & position = words - 1)
           | (i = 1 & words = SHORT_WORDS & position = 1);
  elsif position = words then
    return last | (i = 0 & words = SHORT_WORDS);
  else
    return last;
  end;
end;

procedure ClearSender(i: input_t);
begin
  for s: sel_t do
    sender[i].word_credit[s] := 0;
    sender[i].desc_credit[s] := 0;
  end;
  sender[i].busy := false;
  undefine sender[i].sel;
  undefine sender[i].words;
  undefine sender[i].sent;
end;

procedure ClearIngress(i: input_t);
begin
  ingress[i].mode := IDLE;
  undefine ingress[i].sel;
  undefine ingress[i].words;
  undefine ingress[i].position;
end;

procedure ClearLinkPacket();
begin
  link.busy := false;
  undefine link.input;
  undefine link.sel;
  undefine link.packet;
  undefine link.sent;
end;

-- Core reset of partition and top. The credit output registers are left to their own rule.
procedure ClearFabric();
begin
  grant := false;
  for i: input_t do
    ClearIngress(i);
    for s: sel_t do
      fifo[i][s].count := 0;
      undefine fifo[i][s].entry;
      owed_word[i][s] := QUEUE_WORDS;
      owed_desc[i][s] := DESC_ENTRIES;
    end;
  end;
  ClearLinkPacket();
  for s: sel_t do
    link.credit[s] := TOP_WORDS;
    link.reserved[s] := NONE;
    top[s] := 0;
    waiting[s] := NONE;
  end;
  channel_count := 0;
  undefine channel;
end;

-- CREDIT RETURN
function Counting(i: input_t): boolean;
begin
  return phase = RUN & grant & sender[i].ready;
end;

procedure ReturnWord(i: input_t; s: sel_t);
begin
  if Counting(i) then
    if sender[i].word_credit[s] = QUEUE_WORDS then
      error "word credit beyond the queue size";
    end;
    sender[i].word_credit[s] := sender[i].word_credit[s] + 1;
  else
    owed_word[i][s] := owed_word[i][s] + 1;
  end;
end;

procedure ReturnDesc(i: input_t; s: sel_t);
begin
  if Counting(i) then
    if sender[i].desc_credit[s] = DESC_ENTRIES then
      error "descriptor credit beyond the FIFO depth";
    end;
    sender[i].desc_credit[s] := sender[i].desc_credit[s] + 1;
  else
    owed_desc[i][s] := owed_desc[i][s] + 1;
  end;
end;

procedure SendOwed(i: input_t);
begin
  if Counting(i) then
    for s: sel_t do
      while owed_word[i][s] > 0 do
        owed_word[i][s] := owed_word[i][s] - 1;
        ReturnWord(i, s);
      end;
      while owed_desc[i][s] > 0 do
        owed_desc[i][s] := owed_desc[i][s] - 1;
        ReturnDesc(i, s);
      end;
    end;
  end;
end;

-- INGRESS
procedure PushDescriptor(i: input_t; s: sel_t; words: count_t; open: boolean);
var n: desc_credit_t;
begin
  n := fifo[i][s].count;
  if n = DESC_ENTRIES then
    error "descriptor FIFO overflow";
  end;
  fifo[i][s].entry[n].words := words;
  fifo[i][s].entry[n].written := 1;
  fifo[i][s].entry[n].open := open;
  fifo[i][s].count := n + 1;
end;

-- The open packet sits at the link or at the tail of its FIFO.
procedure WriteOpen(i: input_t; s: sel_t; write: boolean; close: boolean);
var n: desc_credit_t;
begin
  if LinkHolds(i, s) & link.packet.open then
    if write then
      link.packet.written := link.packet.written + 1;
    end;
    if close then
      link.packet.open := false;
    end;
  else
    n := fifo[i][s].count;
    if n = 0 then
      error "close or write for a packet that has left the partition";
    end;
    if !fifo[i][s].entry[n - 1].open then
      error "close or write for a packet that is not open";
    end;
    if write then
      fifo[i][s].entry[n - 1].written := fifo[i][s].entry[n - 1].written + 1;
    end;
    if close then
      fifo[i][s].entry[n - 1].open := false;
    end;
  end;
end;

procedure IngressHeader(i: input_t; s: sel_t; words: count_t; invalid: boolean; last: boolean);
begin
  if ingress[i].mode != IDLE then
    error "header while a packet is open";
  end;
  if invalid then
    ReturnWord(i, s);
    ReturnDesc(i, s);
    if !last then
      ingress[i].mode := DROP;
      ingress[i].sel := s;
    end;
  else
    if QueueWords(i, s) = QUEUE_WORDS then
      error "partition queue overflow";
    end;
    PushDescriptor(i, s, words, !last);
    if !last then
      ingress[i].mode := FORWARD;
      ingress[i].sel := s;
      ingress[i].words := words;
      ingress[i].position := 1;
    end;
  end;
end;

procedure IngressWord(i: input_t; last: boolean);
var s: sel_t;
begin
  if ingress[i].mode = IDLE then
    error "payload word with no open packet";
  end;
  s := ingress[i].sel;

  if ingress[i].mode = DROP | ingress[i].mode = DROP_OPEN then
    ReturnWord(i, s);
    if last then
      if ingress[i].mode = DROP_OPEN then
        WriteOpen(i, s, false, true);
      end;
      ClearIngress(i);
    end;
    return;
  end;

  if QueueWords(i, s) = QUEUE_WORDS then
    error "partition queue overflow";
  end;
  ingress[i].position := ingress[i].position + 1;
  if ingress[i].position = ingress[i].words then
    WriteOpen(i, s, true, last | CLOSE_AT_LENGTH);
    if last then
      ClearIngress(i);
    else
      if CLOSE_AT_LENGTH then
        ingress[i].mode := DROP;
      else
        ingress[i].mode := DROP_OPEN;
      end;
      undefine ingress[i].words;
      undefine ingress[i].position;
    end;
  else
    WriteOpen(i, s, true, last);
    if last then
      ClearIngress(i);
    end;
  end;
end;

-- START
startstate
begin
  phase := HELD;
  fabric_ready := false;
  resets_left := RESETS;
  for i: input_t do
    sender[i].ready := false;
    ClearSender(i);
    for s: sel_t do
      pulse_word[i][s] := false;
      pulse_desc[i][s] := false;
    end;
  end;
  ClearFabric();
end;

-- SENDERS
ruleset i: input_t do
  rule "sender ready rises"
    !sender[i].ready
  ==>
  begin
    sender[i].ready := true;
    SendOwed(i);
  end;
end;

ruleset i: input_t; s: sel_t; long: boolean; invalid: boolean; last: boolean do
  rule "sender header"
    fabric_ready & sender[i].ready & !sender[i].busy
    & sender[i].word_credit[s] > 0 & sender[i].desc_credit[s] > 0
    & (MALFORMED & i = 0 | !invalid) & !(invalid & long)
    & Uses(i, s)
    & LastAllowed(i, 1, (long ? LONG_WORDS : SHORT_WORDS), last)
  ==>
  var words: count_t;
  begin
    if long then words := LONG_WORDS; else words := SHORT_WORDS; end;
    sender[i].word_credit[s] := sender[i].word_credit[s] - 1;
    sender[i].desc_credit[s] := sender[i].desc_credit[s] - 1;
    if !last then
      sender[i].busy := true;
      sender[i].sel := s;
      sender[i].words := words;
      sender[i].sent := 1;
    end;
    if phase = RUN then
      IngressHeader(i, s, words, invalid, last);
    end;
  end;
end;

ruleset i: input_t; last: boolean do
  rule "sender word"
    fabric_ready & sender[i].ready & sender[i].busy
    & sender[i].word_credit[sender[i].sel] > 0
    & LastAllowed(i, sender[i].sent + 1, sender[i].words, last)
  ==>
  var s: sel_t;
  begin
    s := sender[i].sel;
    sender[i].word_credit[s] := sender[i].word_credit[s] - 1;
    sender[i].sent := sender[i].sent + 1;
    if last then
      sender[i].busy := false;
      undefine sender[i].sel;
      undefine sender[i].words;
      undefine sender[i].sent;
    end;
    if phase = RUN then
      IngressWord(i, last);
    end;
  end;
end;

-- CREDIT RETURN
-- A credit freed while the sender counts goes straight to it. A delay here only narrows
-- what the sender can do, and the sender may always wait. Credit freed before the grant
-- or while sender_ready is low is owed. Only a pulse left in an output register by a
-- reset is modelled as a message (pulse_word, pulse_desc).
ruleset i: input_t; s: sel_t do
  rule "sender counts a pulse left from before the reset"
    pulse_word[i][s] | pulse_desc[i][s]
  ==>
  begin
    if !fabric_ready then
      error "credit pulse while fabric_ready is low";
    end;
    if sender[i].ready then
      if pulse_word[i][s] then
        sender[i].word_credit[s] := sender[i].word_credit[s] + 1;
      end;
      if pulse_desc[i][s] then
        sender[i].desc_credit[s] := sender[i].desc_credit[s] + 1;
      end;
    end;
    pulse_word[i][s] := false;
    pulse_desc[i][s] := false;
  end;
end;

-- LINK SCHEDULER
ruleset i: input_t; s: sel_t do
  rule "link turn"
    phase = RUN & !link.busy & fifo[i][s].count > 0
    & (link.reserved[s] = NONE | link.reserved[s] = i)
    & (CanStart(i, s) | (RESERVATION & link.reserved[s] = NONE) | waiting[s] = NONE)
  ==>
  begin
    if CanStart(i, s) then
      if waiting[s] != NONE & waiting[s] != i then
        error "packet overtaken on its top queue";
      end;
      waiting[s] := NONE;
      link.reserved[s] := NONE;
      link.busy := true;
      link.input := i;
      link.sel := s;
      link.packet := fifo[i][s].entry[0];
      link.sent := 0;
      for k: 0..DESC_ENTRIES - 1 do
        if k < DESC_ENTRIES - 1 then
          fifo[i][s].entry[k] := fifo[i][s].entry[k + 1];
        end;
      end;
      fifo[i][s].count := fifo[i][s].count - 1;
      undefine fifo[i][s].entry[fifo[i][s].count];
      ReturnDesc(i, s);
    else
      if RESERVATION then
        link.reserved[s] := i;
      end;
      if waiting[s] = NONE then
        waiting[s] := i;
      end;
    end;
  end;
end;

rule "link word"
  phase = RUN & link.busy & link.credit[link.sel] > 0 & channel_count < LINK_WORDS
  & (link.sent < link.packet.written | !link.packet.open)
==>
var filler: boolean;
var n: link_count_t;
begin
  filler := link.sent >= link.packet.written;
  n := channel_count;
  channel[n].input := link.input;
  channel[n].sel := link.sel;
  channel[n].filler := filler;
  channel_count := n + 1;
  link.credit[link.sel] := link.credit[link.sel] - 1;
  if !CREDIT_AT_TOP & !filler then
    ReturnWord(link.input, link.sel);
  end;
  link.sent := link.sent + 1;
  if link.sent = link.packet.words then
    ClearLinkPacket();
  end;
end;

-- TOP
rule "top registers link word"
  phase = RUN & channel_count > 0
==>
var w: link_word_t;
var s: sel_t;
begin
  w := channel[0];
  for k: 0..LINK_WORDS - 1 do
    if k < LINK_WORDS - 1 then
      channel[k] := channel[k + 1];
    end;
  end;
  channel_count := channel_count - 1;
  undefine channel[channel_count];
  s := w.sel;

  if top[s] = TOP_WORDS then
    error "top queue overflow";
  end;
  top[s] := top[s] + 1;
  if CREDIT_AT_TOP & !w.filler then
    ReturnWord(w.input, s);
  end;
end;

ruleset s: sel_t do
  rule "output reads"
    phase = RUN & top[s] > 0
  ==>
  begin
    top[s] := top[s] - 1;
    if link.credit[s] = TOP_WORDS then
      error "link credit beyond the top queue size";
    end;
    link.credit[s] := link.credit[s] + 1;
  end;
end;

-- RESET AND GRANT
ruleset reset0: boolean; reset1: boolean; stale_input: input_t; stale_sel: sel_t; stale: boolean do
  rule "rst_n falls"
    phase = RUN & resets_left > 0
    & (!stale | (sender[stale_input].word_credit[stale_sel] < QUEUE_WORDS
                 & sender[stale_input].desc_credit[stale_sel] < DESC_ENTRIES
                 & sender[stale_input].ready & grant))
  ==>
  begin
    resets_left := resets_left - 1;
    phase := ASSERTED;
    if stale then
      pulse_word[stale_input][stale_sel] := true;
      pulse_desc[stale_input][stale_sel] := true;
    end;
    ClearFabric();
    if reset0 then
      sender[0].ready := false;
      ClearSender(0);
    end;
    if reset1 then
      sender[1].ready := false;
      ClearSender(1);
    end;
  end;
end;

rule "credit outputs clear"
  (phase = ASSERTED | phase = HELD) & AnyPulse()
==>
begin
  for i: input_t do
    for s: sel_t do
      pulse_word[i][s] := false;
      pulse_desc[i][s] := false;
    end;
  end;
end;

rule "fabric_ready falls"
  phase = ASSERTED & (!READY_FALLS_AFTER_CLEAR | !AnyPulse())
==>
begin
  phase := HELD;
  fabric_ready := false;
  for i: input_t do
    ClearSender(i);
  end;
end;

rule "fabric_ready rises"
  phase = HELD & !AnyPulse()
==>
begin
  phase := WAKING;
  fabric_ready := true;
end;

rule "partition leaves reset"
  phase = WAKING
==>
begin
  phase := RUN;
end;

rule "grant opens"
  phase = RUN & !grant
==>
begin
  grant := true;
  for i: input_t do
    SendOwed(i);
  end;
end;

-- PROPERTIES
invariant "word credit conserved"
  phase = RUN ->
  forall i: input_t do forall s: sel_t do
    sender[i].word_credit[s] + owed_word[i][s]
      + QueueWords(i, s) + ChannelWords(i, s, true) = QUEUE_WORDS
  end end;

invariant "descriptor credit conserved"
  phase = RUN ->
  forall i: input_t do forall s: sel_t do
    sender[i].desc_credit[s] + owed_desc[i][s]
      + fifo[i][s].count = DESC_ENTRIES
  end end;

invariant "link credit conserved"
  forall s: sel_t do
    link.credit[s] + ChannelTo(s) + top[s] = TOP_WORDS
  end;

invariant "only the youngest packet of a queue is open"
  forall i: input_t do forall s: sel_t do
    (forall k: 0..DESC_ENTRIES - 1 do
       k + 1 < fifo[i][s].count -> !fifo[i][s].entry[k].open
     end)
    & ((LinkHolds(i, s) & link.packet.open) -> fifo[i][s].count = 0)
  end end;

invariant "an open packet is the one its ingress writes"
  forall i: input_t do forall s: sel_t do
    ((LinkHolds(i, s) & link.packet.open)
     | (fifo[i][s].count > 0 & fifo[i][s].entry[fifo[i][s].count - 1].open))
    = ((ingress[i].mode = FORWARD | ingress[i].mode = DROP_OPEN) & ingress[i].sel = s)
  end end;

invariant "sender holds no credit while fabric_ready is low"
  !fabric_ready ->
  forall i: input_t do forall s: sel_t do
    sender[i].word_credit[s] = 0 & sender[i].desc_credit[s] = 0
  end end;

invariant "reservation only by a waiting packet"
  forall s: sel_t do
    link.reserved[s] != NONE -> fifo[link.reserved[s]][s].count > 0
  end;

-- With a reset in traffic, this is decided only on the states after it. Before it, the
-- reset itself empties the fabric.
liveness "every packet starts and completes"
  phase = RUN & !link.busy & forall s: sel_t do waiting[s] = NONE end;

-- COVERAGE
cover "filler word on the link"
  !MALFORMED | exists k: 0..LINK_WORDS - 1 do k < channel_count & channel[k].filler end;

cover "extra words dropped"
  !MALFORMED | exists i: input_t do ingress[i].mode = DROP & sender[i].busy end;

cover "long packet holds its top queue"
  exists s: sel_t do
    link.reserved[s] != NONE & link.busy & link.sel != s
  end;

cover "credit pulse left in an output register by the reset"
  RESETS = 0 | (phase = ASSERTED & AnyPulse());

cover "sender released after the grant opened"
  phase = RUN & grant & exists i: input_t do !sender[i].ready end;

cover "both queues of one top queue backlogged"
  exists s: sel_t do fifo[0][s].count > 0 & fifo[1][s].count > 0 end;
