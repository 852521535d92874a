-- SIZES (the design value follows each)
const
  QUEUE_WORDS: 3;                -- partition queue, 64
  DESC_ENTRIES: 2;               -- descriptor FIFO, 8
  TOP_WORDS: 3;                  -- top queue, 128
  SHORT_WORDS: 2;                -- shortest packet, 9
  LONG_WORDS: 4;                 -- longer than a top queue, up to 1,153
  CREDIT_DELAY: 3;               -- flops on the ingress credit of a sent word

-- RULES UNDER TEST
const
  START_RULE: true;              -- start on min(W, top queue) credit
  RESERVATION: true;             -- a packet that lacked credit holds its top queue
  CHARGE_CURRENT: true;          -- the choice charges the words the started packet still owes
  CLOSE_BYPASS: true;            -- a close event meets a descriptor popped in its cycle

-- ENVIRONMENT
-- Queue 0 is (input 0, top queue 0), queue 1 is (input 1, top queue 0) and queue 2 is
-- (input 0, top queue 1). The packets offered let long and short packets from both inputs
-- meet at top queue 0 while input 0 also feeds top queue 1.
const
  SENDER_GAPS: false;            -- a sender may pause inside a packet
  Q0_SHORT: false;
  Q0_LONG: true;
  Q2_SHORT: true;
  Q2_LONG: false;
  Q1_SHORT: true;
  Q1_LONG: true;
  EARLY_LAST_0: true;            -- input 0 ends a long packet one word early
  EARLY_LAST_1: false;
  OUTPUT1_ALWAYS_READY: true;    -- output 1 takes every word at once
  STALL_LIMIT: 6;                -- cycles without progress once traffic has stopped

const
  QUEUES: 3;
  NONE: 3;

type
  queue_t: 0..QUEUES - 1;
  owner_t: 0..NONE;
  input_t: 0..1;
  sel_t: 0..1;
  count_t: 0..LONG_WORDS;
  word_credit_t: 0..QUEUE_WORDS;
  desc_credit_t: 0..DESC_ENTRIES;
  top_credit_t: 0..TOP_WORDS;

  descriptor_t: record
    words: count_t;              -- W
    closed: boolean;
    real_words: count_t;         -- R, valid once closed
  end;

  fifo_t: record
    entry: array [0..DESC_ENTRIES - 1] of descriptor_t;
    count: desc_credit_t;
  end;

  slot_t: record
    header: boolean;
    landed: boolean;             -- macro written
  end;

  memory_t: record
    slot: array [0..QUEUE_WORDS - 1] of slot_t;
    count: word_credit_t;
  end;

  packet_t: record
    valid: boolean;
    queue: queue_t;
    words: count_t;
    closed: boolean;
    real_words: count_t;
    issued: count_t;
  end;

  stage_t: record
    valid: boolean;
    queue: queue_t;
    filler: boolean;
    header: boolean;             -- read request only
  end;

  sender_t: record
    word_credit: array [queue_t] of word_credit_t;
    desc_credit: array [queue_t] of desc_credit_t;
    busy: boolean;
    queue: queue_t;
    words: count_t;
    sent: count_t;
  end;

  ingress_word_t: record
    valid: boolean;
    header: boolean;
    queue: queue_t;              -- header only
    words: count_t;              -- header only
    last: boolean;
  end;

  ingress_t: record
    open: boolean;
    queue: queue_t;
    words: count_t;
    position: count_t;
  end;

var
  sender: array [input_t] of sender_t;
  input_reg: array [input_t] of ingress_word_t;  -- partition input register
  ingress: array [input_t] of ingress_t;
  memory: array [queue_t] of memory_t;
  fifo: array [queue_t] of fifo_t;
  written: array [queue_t] of word_credit_t;     -- readable words, as the scheduler sees them

  credit: array [sel_t] of top_credit_t;
  current: packet_t;
  next: owner_t;                                 -- chosen, still at its FIFO head
  reserved: array [sel_t] of owner_t;
  waiting: array [sel_t] of owner_t;             -- first packet that lacked credit

  read_request: stage_t;                         -- macro address registered
  read_data: stage_t;                            -- macro read
  link_out: stage_t;                             -- partition link register
  receiver: stage_t;                             -- top link receiver register

  delay: array [0..CREDIT_DELAY - 1] of array [queue_t] of boolean;
  pending: array [queue_t] of word_credit_t;     -- credit return counters
  credit_port: array [queue_t] of boolean;       -- in{i}_credit output register

  top_stored: array [sel_t] of top_credit_t;     -- write requested, not read
  top_readable: array [sel_t] of top_credit_t;
  top_pulse: array [sel_t] of boolean;           -- lnk credit at the top
  link_pulse: array [sel_t] of boolean;          -- lnk credit at the partition input

  accepted: array [queue_t] of word_credit_t;    -- registered by the top, credit not yet counted

  drain: boolean;                                -- senders start no more packets
  stall: 0..STALL_LIMIT;
  pointer: queue_t;                              -- round robin once traffic has stopped

-- HELPERS
function InputOf(q: queue_t): input_t;
begin
  if q = 1 then return 1; else return 0; end;
end;

function SelOf(q: queue_t): sel_t;
begin
  if q = 2 then return 1; else return 0; end;
end;

function Min(a: count_t; b: count_t): count_t;
begin
  if a < b then return a; else return b; end;
end;

function Needed(words: count_t): count_t;
begin
  if START_RULE then
    return Min(words, TOP_WORDS);
  else
    return 1;
  end;
end;

-- Words that the started packet will still send to top queue s. A choice is made only
-- while no packet waits as next.
function Committed(s: sel_t): count_t;
begin
  if CHARGE_CURRENT & current.valid & SelOf(current.queue) = s then
    return current.words - current.issued;
  else
    return 0;
  end;
end;

function HasCredit(q: queue_t): boolean;
var s: sel_t;
begin
  s := SelOf(q);
  return credit[s] >= Committed(s) + Needed(fifo[q].entry[0].words);
end;

function DelayCount(q: queue_t): 0..CREDIT_DELAY;
var n: 0..CREDIT_DELAY;
begin
  n := 0;
  for k: 0..CREDIT_DELAY - 1 do
    if delay[k][q] then n := n + 1; end;
  end;
  return n;
end;

function StageTo(stage: stage_t; s: sel_t): 0..1;
begin
  if stage.valid & SelOf(stage.queue) = s then return 1; else return 0; end;
end;

function InputWords(q: queue_t): 0..1;
var i: input_t;
begin
  i := InputOf(q);
  if input_reg[i].valid
     & ((input_reg[i].header & input_reg[i].queue = q)
        | (!input_reg[i].header & ingress[i].open & ingress[i].queue = q)) then
    return 1;
  else
    return 0;
  end;
end;

procedure ClearStage(var stage: stage_t);
begin
  stage.valid := false;
  undefine stage.queue;
  undefine stage.filler;
  undefine stage.header;
end;

procedure ClearPacket(var packet: packet_t);
begin
  packet.valid := false;
  undefine packet.queue;
  undefine packet.words;
  undefine packet.closed;
  undefine packet.real_words;
  undefine packet.issued;
end;

procedure LoadPacket(var packet: packet_t; q: queue_t; d: descriptor_t);
begin
  packet.valid := true;
  packet.queue := q;
  packet.words := d.words;
  packet.closed := d.closed;
  if d.closed then packet.real_words := d.real_words; else undefine packet.real_words; end;
  packet.issued := 0;
end;

procedure PopDescriptor(q: queue_t);
begin
  for k: 0..DESC_ENTRIES - 1 do
    if k < DESC_ENTRIES - 1 then
      fifo[q].entry[k] := fifo[q].entry[k + 1];
    end;
  end;
  fifo[q].count := fifo[q].count - 1;
  undefine fifo[q].entry[fifo[q].count];
end;

function CanIssue(): boolean;
var s: sel_t;
begin
  if !current.valid then
    return false;
  end;
  s := SelOf(current.queue);
  return credit[s] > 0
         & ((current.closed & current.issued >= current.real_words) | written[current.queue] > 0);
end;

function Busy(): boolean;
begin
  return current.valid | next != NONE | read_request.valid | read_data.valid
         | link_out.valid | receiver.valid
         | exists i: input_t do sender[i].busy | input_reg[i].valid end
         | exists q: queue_t do fifo[q].count > 0 | pending[q] > 0 | credit_port[q] end
         | exists s: sel_t do top_stored[s] > 0 | top_pulse[s] | link_pulse[s] end;
end;

-- Once traffic stops the turn goes round the queues that hold a packet.
function FairTurn(): owner_t;
var q: queue_t;
begin
  if next != NONE then
    return NONE;
  end;
  for k: 0..QUEUES - 1 do
    q := (pointer + k) % QUEUES;
    if fifo[q].count > 0 then
      return q;
    end;
  end;
  return NONE;
end;

function Offered(i: input_t; action: 0..6): boolean;
begin
  if i = 0 then
    return action <= 1 | (action = 2 & EARLY_LAST_0) | (action = 3 & Q0_SHORT)
           | (action = 4 & Q0_LONG) | (action = 5 & Q2_SHORT) | (action = 6 & Q2_LONG);
  else
    return action <= 1 | (action = 2 & EARLY_LAST_1) | (action = 3 & Q1_SHORT)
           | (action = 4 & Q1_LONG);
  end;
end;

-- START
startstate
begin
  for i: input_t do
    for q: queue_t do
      sender[i].word_credit[q] := (InputOf(q) = i) ? QUEUE_WORDS : 0;
      sender[i].desc_credit[q] := (InputOf(q) = i) ? DESC_ENTRIES : 0;
    end;
    sender[i].busy := false;
    undefine sender[i].queue;
    undefine sender[i].words;
    undefine sender[i].sent;
    input_reg[i].valid := false;
    undefine input_reg[i].header;
    undefine input_reg[i].queue;
    undefine input_reg[i].words;
    undefine input_reg[i].last;
    ingress[i].open := false;
    undefine ingress[i].queue;
    undefine ingress[i].words;
    undefine ingress[i].position;
  end;
  for q: queue_t do
    memory[q].count := 0;
    undefine memory[q].slot;
    fifo[q].count := 0;
    undefine fifo[q].entry;
    written[q] := 0;
    pending[q] := 0;
    credit_port[q] := false;
    accepted[q] := 0;
    for k: 0..CREDIT_DELAY - 1 do
      delay[k][q] := false;
    end;
  end;
  for s: sel_t do
    credit[s] := TOP_WORDS;
    reserved[s] := NONE;
    waiting[s] := NONE;
    top_stored[s] := 0;
    top_readable[s] := 0;
    top_pulse[s] := false;
    link_pulse[s] := false;
  end;
  ClearPacket(current);
  next := NONE;
  ClearStage(read_request);
  ClearStage(read_data);
  ClearStage(link_out);
  ClearStage(receiver);
  drain := false;
  stall := 0;
  undefine pointer;
end;

-- CLOCK
-- One firing is one cycle. Every register takes its next value at the end of the rule,
-- computed from the values at its start. The rule parameters are the cycle's inputs:
--   action0: input 0 idle, word, word with an early last, header (queue 0 short, queue 0
--            long, queue 2 short, queue 2 long)
--   action1: input 1 idle, word, word with an early last, header (queue 1 short, long)
--   read0, read1: the output takes a word from top queue 0 or 1
--   turn: the round robin offers this queue (NONE: no offer)
ruleset action0: 0..6; action1: 0..4; read0: boolean; read1: boolean; turn: owner_t do
rule "cycle"
  Offered(0, action0) & Offered(1, action1)
  & (read0 -> top_readable[0] > 0) & (read1 -> top_readable[1] > 0)
  & (OUTPUT1_ALWAYS_READY -> read1 = (top_readable[1] > 0))
  & (turn != NONE -> (next = NONE & fifo[turn].count > 0))
  & (drain -> (action0 <= 2 & action1 <= 2 & read0 = (top_readable[0] > 0)
               & turn = FairTurn()))
  & forall i: input_t do
      ((i = 0 & action0 = 0) | (i = 1 & action1 = 0))
        & ((SENDER_GAPS & !drain) | !sender[i].busy | sender[i].word_credit[sender[i].queue] = 0)
      | ((i = 0 & (action0 = 1 | action0 = 2)) | (i = 1 & (action1 = 1 | action1 = 2)))
        & sender[i].busy & sender[i].word_credit[sender[i].queue] > 0
        & (((i = 0 & action0 = 2) | (i = 1 & action1 = 2))
           -> (sender[i].words = LONG_WORDS & sender[i].sent + 2 = sender[i].words))
      | ((i = 0 & action0 >= 3) | (i = 1 & action1 >= 3))
        & !sender[i].busy
        & sender[i].word_credit[(i = 1) ? 1 : ((action0 >= 5) ? 2 : 0)] > 0
        & sender[i].desc_credit[(i = 1) ? 1 : ((action0 >= 5) ? 2 : 0)] > 0
    end
==>
var issue: boolean;              -- the scheduler sends a word this cycle
var issue_real: boolean;
var finishing: boolean;          -- current sends its last word this cycle
var chosen: owner_t;
var close_queue: array [input_t] of owner_t;   -- close events of this cycle
var close_real: array [input_t] of count_t;
var write_queue: array [input_t] of owner_t;
var new_read_request: stage_t;
var new_read_data: stage_t;
var new_current: packet_t;
var new_next: owner_t;
var tail: 0..DESC_ENTRIES - 1;
var new_credit: array [sel_t] of 0..TOP_WORDS + 1;
var popped: owner_t;
var s: sel_t;
var q: queue_t;
var i: input_t;
var action: 0..6;
var word: slot_t;
var count: 0..QUEUE_WORDS + 1;
begin
  -- SENDERS COUNT CREDIT
  -- A word's credit may be counted only in a cycle after the top registered the word.
  for q2: queue_t do
    if credit_port[q2] then
      if accepted[q2] = 0 then
        error "ingress credit counted before the top registered the word";
      end;
      accepted[q2] := accepted[q2] - 1;
    end;
  end;

  -- PROGRESS AFTER TRAFFIC STOPS
  if drain then
    if action0 != 0 | action1 != 0 | read0 | read1 | !Busy() then
      stall := 0;
    elsif CanIssue() then
      stall := 0;
    elsif stall + 1 = STALL_LIMIT then
      error "no progress after traffic stopped";
    else
      stall := stall + 1;
    end;
  end;

  -- LINK SCHEDULER: SEND
  issue := false;
  issue_real := false;
  finishing := false;
  ClearStage(new_read_request);
  if current.valid then
    s := SelOf(current.queue);
    if current.closed & current.issued >= current.real_words then
      issue := credit[s] > 0;
    else
      issue := credit[s] > 0 & written[current.queue] > 0;
      issue_real := issue;
    end;
    if !issue & credit[s] = 0 & current.words <= TOP_WORDS
       & (current.closed & current.issued >= current.real_words | written[current.queue] > 0) then
      error "a started packet that fits the top queue waits for link credit";
    end;
    if !issue & current.issued = 0 then
      error "a started packet does not send its header at once";
    end;
    if issue then
      new_read_request.valid := true;
      new_read_request.queue := current.queue;
      new_read_request.filler := !issue_real;
      new_read_request.header := current.issued = 0;
      finishing := current.issued + 1 = current.words;
    end;
  end;

  -- LINK SCHEDULER: CHOOSE
  chosen := NONE;
  if drain & turn != NONE then
    pointer := (turn + 1) % QUEUES;
  end;
  if turn != NONE then
    s := SelOf(turn);
    if reserved[s] = NONE | reserved[s] = turn then
      if HasCredit(turn) then
        chosen := turn;
        if waiting[s] != NONE & waiting[s] != turn then
          error "packet overtaken on its top queue";
        end;
      else
        if RESERVATION then
          reserved[s] := turn;
        end;
        if waiting[s] = NONE then
          waiting[s] := turn;
        end;
      end;
    end;
  end;

  -- INGRESS
  for i2: input_t do
    write_queue[i2] := NONE;
    close_queue[i2] := NONE;
    undefine close_real[i2];
    if input_reg[i2].valid then
      if input_reg[i2].header then
        q := input_reg[i2].queue;
        if fifo[q].count = DESC_ENTRIES then
          error "descriptor FIFO overflow";
        end;
        write_queue[i2] := q;
        ingress[i2].open := !input_reg[i2].last;
        ingress[i2].queue := q;
        ingress[i2].words := input_reg[i2].words;
        ingress[i2].position := 1;
      else
        if !ingress[i2].open then
          error "payload word with no open packet";
        end;
        q := ingress[i2].queue;
        write_queue[i2] := q;
        ingress[i2].position := ingress[i2].position + 1;
        if input_reg[i2].last & ingress[i2].position < ingress[i2].words then
          close_queue[i2] := q;
          close_real[i2] := ingress[i2].position;
        end;
        if input_reg[i2].last | ingress[i2].position = ingress[i2].words then
          ingress[i2].open := false;
        end;
      end;
    end;
  end;

  -- LINK SCHEDULER: START
  -- A chosen packet starts at once when the link is free, else it waits as next. The
  -- started packet is loaded from the FIFO head as it stood at the start of the cycle.
  new_current := current;
  new_next := next;
  popped := NONE;
  if issue then
    new_current.issued := current.issued + 1;
  end;
  if !current.valid | finishing then
    if next != NONE then
      LoadPacket(new_current, next, fifo[next].entry[0]);
      popped := next;
      new_next := chosen;
    elsif chosen != NONE then
      LoadPacket(new_current, chosen, fifo[chosen].entry[0]);
      popped := chosen;
    else
      ClearPacket(new_current);
    end;
  elsif chosen != NONE then
    new_next := chosen;
  end;
  if chosen != NONE then
    s := SelOf(chosen);
    if reserved[s] = chosen then reserved[s] := NONE; end;
    if waiting[s] = chosen then waiting[s] := NONE; end;
  end;

  -- Close event: into the FIFO tail, or into the started packet. A descriptor popped in
  -- the cycle of its close needs the bypass.
  for i2: input_t do
    if close_queue[i2] != NONE then
      q := close_queue[i2];
      if fifo[q].count > 0 then
        tail := fifo[q].count - 1;
        fifo[q].entry[tail].closed := true;
        fifo[q].entry[tail].real_words := close_real[i2];
        if popped = q & tail = 0 & CLOSE_BYPASS then
          new_current.closed := true;
          new_current.real_words := close_real[i2];
        end;
      else
        if !(current.valid & current.queue = q & !current.closed
             & new_current.valid & new_current.queue = q) then
          error "close event for a packet that is not open";
        end;
        new_current.closed := true;
        new_current.real_words := close_real[i2];
      end;
    end;
  end;

  if popped != NONE then
    PopDescriptor(popped);
    i := InputOf(popped);
    sender[i].desc_credit[popped] := sender[i].desc_credit[popped] + 1;
  end;
  if new_current.valid then
    if new_current.issued = new_current.words then
      ClearPacket(new_current);
    end;
  end;

  -- Header descriptors enter their FIFO after the pop of this cycle.
  for i2: input_t do
    if input_reg[i2].valid & input_reg[i2].header then
      q := input_reg[i2].queue;
      count := fifo[q].count;
      fifo[q].entry[count].words := input_reg[i2].words;
      fifo[q].entry[count].closed := input_reg[i2].last;
      if input_reg[i2].last then
        fifo[q].entry[count].real_words := 1;
      else
        undefine fifo[q].entry[count].real_words;
      end;
      fifo[q].count := count + 1;
    end;
  end;

  -- MACRO
  -- A read registered last cycle takes the oldest word at this edge. It must have landed
  -- at an earlier edge.
  ClearStage(new_read_data);
  if read_request.valid then
    new_read_data.valid := true;
    new_read_data.queue := read_request.queue;
    new_read_data.filler := read_request.filler;
    if !read_request.filler then
      q := read_request.queue;
      if memory[q].count = 0 then
        error "read of an empty queue";
      end;
      word := memory[q].slot[0];
      if !word.landed then
        error "read and write of one address at one macro edge";
      end;
      if word.header != read_request.header then
        error "word read out of its packet";
      end;
      for k: 0..QUEUE_WORDS - 1 do
        if k < QUEUE_WORDS - 1 then
          memory[q].slot[k] := memory[q].slot[k + 1];
        end;
      end;
      memory[q].count := memory[q].count - 1;
      undefine memory[q].slot[memory[q].count];
    end;
  end;
  for q2: queue_t do
    for k: 0..QUEUE_WORDS - 1 do
      if k < memory[q2].count then
        memory[q2].slot[k].landed := true;
      end;
    end;
  end;
  for i2: input_t do
    if write_queue[i2] != NONE then
      q := write_queue[i2];
      count := memory[q].count;
      if count = QUEUE_WORDS then
        error "partition queue overflow";
      end;
      memory[q].slot[count].header := ingress[i2].position = 1;
      memory[q].slot[count].landed := false;
      memory[q].count := count + 1;
    end;
  end;
  for q2: queue_t do
    count := written[q2];
    if write_queue[InputOf(q2)] = q2 then count := count + 1; end;
    if issue_real & current.queue = q2 then count := count - 1; end;
    written[q2] := count;
  end;
  for i2: input_t do
    if !ingress[i2].open then
      undefine ingress[i2].queue;
      undefine ingress[i2].words;
      undefine ingress[i2].position;
    end;
  end;

  -- TOP
  -- The receiver register of last cycle is this cycle's top queue write request.
  if receiver.valid then
    s := SelOf(receiver.queue);
    if top_stored[s] = TOP_WORDS then
      error "top queue overflow";
    end;
    top_stored[s] := top_stored[s] + 1;
  end;
  for s2: sel_t do
    if (s2 = 0 & read0) | (s2 = 1 & read1) then
      top_stored[s2] := top_stored[s2] - 1;
      top_readable[s2] := top_readable[s2] - 1;
    end;
    if receiver.valid & SelOf(receiver.queue) = s2 then
      top_readable[s2] := top_readable[s2] + 1;
    end;
  end;

  if link_out.valid then
    if !link_out.filler then
      accepted[link_out.queue] := accepted[link_out.queue] + 1;
    end;
  end;

  -- LINK CREDIT LOOP
  for s2: sel_t do
    new_credit[s2] := credit[s2];
    if link_pulse[s2] then new_credit[s2] := new_credit[s2] + 1; end;
    if issue & SelOf(current.queue) = s2 then new_credit[s2] := new_credit[s2] - 1; end;
    if new_credit[s2] > TOP_WORDS then
      error "link credit above the top queue size";
    end;
    credit[s2] := new_credit[s2];
    link_pulse[s2] := top_pulse[s2];
    top_pulse[s2] := (s2 = 0 & read0) | (s2 = 1 & read1);
  end;

  -- INGRESS CREDIT RETURN
  for q2: queue_t do
    i := InputOf(q2);
    if credit_port[q2] then
      sender[i].word_credit[q2] := sender[i].word_credit[q2] + 1;
    end;
    count := pending[q2];
    if delay[CREDIT_DELAY - 1][q2] then count := count + 1; end;
    credit_port[q2] := count > 0;
    if count > 0 then count := count - 1; end;
    pending[q2] := count;
    for k: 0..CREDIT_DELAY - 1 do
      if k > 0 then
        delay[CREDIT_DELAY - k][q2] := delay[CREDIT_DELAY - k - 1][q2];
      end;
    end;
    delay[0][q2] := issue_real & current.queue = q2;
  end;

  -- PIPELINE REGISTERS
  receiver := link_out;
  link_out := read_data;
  read_data := new_read_data;
  read_request := new_read_request;
  current := new_current;
  next := new_next;

  -- SENDERS SEND
  for i2: input_t do
    if i2 = 0 then action := action0; else action := action1; end;
    input_reg[i2].valid := action != 0;
    if action = 0 then
      undefine input_reg[i2].header;
      undefine input_reg[i2].queue;
      undefine input_reg[i2].words;
      undefine input_reg[i2].last;
    elsif action <= 2 then
      q := sender[i2].queue;
      sender[i2].word_credit[q] := sender[i2].word_credit[q] - 1;
      sender[i2].sent := sender[i2].sent + 1;
      input_reg[i2].header := false;
      undefine input_reg[i2].queue;
      undefine input_reg[i2].words;
      input_reg[i2].last := action = 2 | sender[i2].sent = sender[i2].words;
      if input_reg[i2].last then
        sender[i2].busy := false;
        undefine sender[i2].queue;
        undefine sender[i2].words;
        undefine sender[i2].sent;
      end;
    else
      if i2 = 1 then q := 1; elsif action >= 5 then q := 2; else q := 0; end;
      sender[i2].word_credit[q] := sender[i2].word_credit[q] - 1;
      sender[i2].desc_credit[q] := sender[i2].desc_credit[q] - 1;
      sender[i2].busy := true;
      sender[i2].queue := q;
      if (i2 = 0 & (action = 4 | action = 6)) | (i2 = 1 & action = 4) then
        sender[i2].words := LONG_WORDS;
      else
        sender[i2].words := SHORT_WORDS;
      end;
      sender[i2].sent := 1;
      input_reg[i2].header := true;
      input_reg[i2].queue := q;
      input_reg[i2].words := sender[i2].words;
      input_reg[i2].last := false;
    end;
  end;
end;
end;

rule "traffic stops"
  !drain
==>
begin
  drain := true;
  pointer := 0;
end;

-- PROPERTIES
invariant "word credit conserved"
  forall q: queue_t do
    sender[InputOf(q)].word_credit[q] + InputWords(q) + memory[q].count
      + (read_request.valid & read_request.queue = q & !read_request.filler ? -1 : 0)
      + DelayCount(q) + pending[q] + (credit_port[q] ? 1 : 0)
      = QUEUE_WORDS
  end;

invariant "link credit conserved"
  forall s: sel_t do
    credit[s] + StageTo(read_request, s) + StageTo(read_data, s) + StageTo(link_out, s)
      + StageTo(receiver, s) + top_stored[s]
      + (top_pulse[s] ? 1 : 0) + (link_pulse[s] ? 1 : 0)
      = TOP_WORDS
  end;

invariant "descriptor credit conserved"
  forall q: queue_t do
    sender[InputOf(q)].desc_credit[q] + fifo[q].count
      + ((input_reg[InputOf(q)].valid & input_reg[InputOf(q)].header
          & input_reg[InputOf(q)].queue = q) ? 1 : 0)
      = DESC_ENTRIES
  end;

invariant "reservation only by a waiting packet"
  forall s: sel_t do
    reserved[s] != NONE -> fifo[reserved[s]].count > 0
  end;

-- COVERAGE
cover "packets back to back"
  current.valid & current.issued = 1 & read_data.valid;

cover "filler word on the link"
  read_request.valid & read_request.filler;

cover "long packet holds its top queue while the other is served"
  exists s: sel_t do
    reserved[s] != NONE & current.valid & SelOf(current.queue) != s
  end;

cover "long packet waits while a short packet to its top queue is sent"
  exists s: sel_t do
    reserved[s] != NONE & current.valid & SelOf(current.queue) = s
  end;

-- The closing word is the newest in its queue and lands at the end of this cycle.
cover "close event in the cycle its packet starts"
  current.valid & current.issued = 0 & current.closed & memory[current.queue].count > 0
  & !memory[current.queue].slot[memory[current.queue].count - 1].landed;

cover "cut-through underrun"
  current.valid & current.issued > 0 & !current.closed & written[current.queue] = 0;
