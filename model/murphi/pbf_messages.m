-- Request and response messages of the packet-buffer fabric at two engines and two banks

const
  ENGINES: 2;
  BANKS: 2;
  COMMANDS: 3;
  FIFO_DEPTH: 1;
  QUEUE_DEPTH: 2;
  RESPONSE_DEPTH: 1;
  ROB_DEPTH: 3;
  LAST_VALUE: ENGINES * COMMANDS;
  LAST_MASK: 63;

type
  engine_t: 0..ENGINES-1;
  bank_t: 0..BANKS-1;
  word_t: 0..BANKS-1;
  seq_t: 0..COMMANDS-1;
  count_t: 0..COMMANDS;
  slot_t: 0..ROB_DEPTH-1;
  value_t: 0..LAST_VALUE;

  command_t: record
    engine: engine_t;
    seq: seq_t;
    slot: slot_t;
  end;

  response_t: record
    engine: engine_t;
    slot: slot_t;
    data: value_t;
  end;

  ingress_t: record
    count: 0..FIFO_DEPTH;
    entry: array [0..FIFO_DEPTH-1] of command_t;
  end;

  source_t: record
    valid: boolean;
    command: command_t;
  end;

  bank_queue_t: record
    count: 0..QUEUE_DEPTH;
    entry: array [0..QUEUE_DEPTH-1] of command_t;
  end;

  response_queue_t: record
    count: 0..RESPONSE_DEPTH;
    entry: array [0..RESPONSE_DEPTH-1] of response_t;
  end;

  rob_state_t: enum { FREE, WAITING, FILLED };

  rob_entry_t: record
    state: rob_state_t;
    tag: seq_t;
    data: value_t;
  end;

var
  -- engine programs, fixed at start
  target: array [engine_t] of array [seq_t] of word_t;

  -- engine side
  sent: array [engine_t] of count_t;
  received: array [engine_t] of count_t;
  stopped: array [engine_t] of boolean;
  req_ready: array [engine_t] of boolean;
  ingress: array [engine_t] of ingress_t;
  source: array [engine_t] of source_t;
  rob: array [engine_t] of array [slot_t] of rob_entry_t;
  rob_tail: array [engine_t] of slot_t;
  rob_head: array [engine_t] of slot_t;

  -- bank side
  credits: array [bank_t] of 0..QUEUE_DEPTH;
  credit_return: array [bank_t] of 0..QUEUE_DEPTH;
  bank_queue: array [bank_t] of bank_queue_t;
  memory: array [word_t] of value_t;
  response_queue: array [bank_t] of response_queue_t;

  -- history for the checks
  executed: array [engine_t] of array [seq_t] of boolean;
  old_value: array [engine_t] of array [seq_t] of value_t;

-- each command swaps in a value of its own, so its old value shows the order
function new_value(e: engine_t; s: seq_t): value_t;
begin
  return e * COMMANDS + s + 1;
end;

function bank_of(w: word_t): bank_t;
begin
  return w;
end;

function outstanding(e: engine_t): count_t;
begin
  return sent[e] - received[e];
end;

procedure update_ready(e: engine_t);
begin
  req_ready[e] := ingress[e].count < FIFO_DEPTH & outstanding(e) < ROB_DEPTH;
end;

-- some order of the executed commands to one word, keeping each engine's own order
function serial_order_exists(w: word_t): boolean;
var
  list: array [engine_t] of array [seq_t] of seq_t;
  length: array [engine_t] of count_t;
  position: array [engine_t] of count_t;
  total: 0..ENGINES * COMMANDS;
  k: 0..ENGINES * COMMANDS;
  value: value_t;
  matches: boolean;
  e: engine_t;
  s: seq_t;
begin
  for i: engine_t do
    length[i] := 0;
    for j: seq_t do
      if target[i][j] = w & executed[i][j] then
        list[i][length[i]] := j;
        length[i] := length[i] + 1;
      end;
    end;
  end;
  total := length[0] + length[1];

  for mask := 0 to LAST_MASK do
    matches := true;
    value := 0;
    for i: engine_t do
      position[i] := 0;
    end;
    k := 0;
    while matches & k < total do
      e := (mask >> k) & 1;
      k := k + 1;
      if position[e] = length[e] then
        matches := false;
      else
        s := list[e][position[e]];
        position[e] := position[e] + 1;
        if old_value[e][s] != value then
          matches := false;
        end;
        value := new_value(e, s);
      end;
    end;
    if matches & value = memory[w] then
      return true;
    end;
  end;
  return false;
end;

function finished(): boolean;
begin
  return (forall e: engine_t do
            (received[e] = COMMANDS | stopped[e]) & ingress[e].count = 0 & !source[e].valid
          end)
       & (forall b: bank_t do
            bank_queue[b].count = 0 & response_queue[b].count = 0
          end);
end;

-- Banks are alike, so the first command of engine 0 goes to word 0 and the other
-- five targets take every combination.
ruleset program: 0..31 do
  startstate "reset"
    for e: engine_t do
      for s: seq_t do
        target[e][s] := ((program * 2) >> (e * COMMANDS + s)) & 1;
        executed[e][s] := false;
        undefine old_value[e][s];
      end;
      sent[e] := 0;
      received[e] := 0;
      stopped[e] := false;
      ingress[e].count := 0;
      undefine ingress[e].entry;
      source[e].valid := false;
      undefine source[e].command;
      for i: slot_t do
        rob[e][i].state := FREE;
        undefine rob[e][i].tag;
        undefine rob[e][i].data;
      end;
      rob_tail[e] := 0;
      rob_head[e] := 0;
      update_ready(e);
    end;
    for b: bank_t do
      credits[b] := QUEUE_DEPTH;
      credit_return[b] := 0;
      bank_queue[b].count := 0;
      undefine bank_queue[b].entry;
      response_queue[b].count := 0;
      undefine response_queue[b].entry;
      memory[b] := 0;
    end;
  end;
end;

ruleset e: engine_t do

  -- port accept
  rule "engine sends" sent[e] < COMMANDS & req_ready[e] ==>
  var
    slot: slot_t;
  begin
    if ingress[e].count = FIFO_DEPTH then
      error "command accepted into a full ingress FIFO is lost";
    end;
    slot := rob_tail[e];
    if rob[e][slot].state != FREE then
      error "command accepted without a free ROB entry";
    end;
    rob[e][slot].state := WAITING;
    rob[e][slot].tag := sent[e];
    rob_tail[e] := (slot + 1) % ROB_DEPTH;

    ingress[e].entry[ingress[e].count].engine := e;
    ingress[e].entry[ingress[e].count].seq := sent[e];
    ingress[e].entry[ingress[e].count].slot := slot;
    ingress[e].count := ingress[e].count + 1;
    sent[e] := sent[e] + 1;
    update_ready(e);
  end;

  rule "ingress FIFO to source register" ingress[e].count > 0 & !source[e].valid ==>
  var
    i: 0..FIFO_DEPTH;
  begin
    source[e].valid := true;
    source[e].command := ingress[e].entry[0];
    i := 1;
    while i < FIFO_DEPTH do
      ingress[e].entry[i - 1] := ingress[e].entry[i];
      i := i + 1;
    end;
    ingress[e].count := ingress[e].count - 1;
    undefine ingress[e].entry[ingress[e].count];
    update_ready(e);
  end;

  -- Any valid source may win, which covers round robin and every other choice,
  -- because the ordering rules must hold whatever the arbiter picks.
  ruleset b: bank_t do
    rule "request arbiter grants"
      source[e].valid
      & bank_of(target[e][source[e].command.seq]) = b
      & credits[b] > 0
    ==>
    begin
      if bank_queue[b].count = QUEUE_DEPTH then
        error "granted command finds its bank queue full";
      end;
      bank_queue[b].entry[bank_queue[b].count] := source[e].command;
      bank_queue[b].count := bank_queue[b].count + 1;
      credits[b] := credits[b] - 1;
      source[e].valid := false;
      undefine source[e].command;
    end;

    rule "response arbiter grants"
      response_queue[b].count > 0 & response_queue[b].entry[0].engine = e
    ==>
    var
      response: response_t;
      i: 0..RESPONSE_DEPTH;
    begin
      response := response_queue[b].entry[0];
      i := 1;
      while i < RESPONSE_DEPTH do
        response_queue[b].entry[i - 1] := response_queue[b].entry[i];
        i := i + 1;
      end;
      response_queue[b].count := response_queue[b].count - 1;
      undefine response_queue[b].entry[response_queue[b].count];

      if rob[e][response.slot].state != WAITING then
        error "response for a ROB entry that is not waiting";
      end;
      rob[e][response.slot].state := FILLED;
      rob[e][response.slot].data := response.data;
    end;
  end;

  -- engine takes the head response
  rule "engine takes response"
    !stopped[e] & rob[e][rob_head[e]].state = FILLED
  ==>
  var
    tag: seq_t;
  begin
    tag := rob[e][rob_head[e]].tag;
    if tag != received[e] then
      error "response out of issue order";
    end;
    if rob[e][rob_head[e]].data != old_value[e][tag] then
      error "response data is not the value its command read";
    end;
    rob[e][rob_head[e]].state := FREE;
    undefine rob[e][rob_head[e]].tag;
    undefine rob[e][rob_head[e]].data;
    rob_head[e] := (rob_head[e] + 1) % ROB_DEPTH;
    received[e] := received[e] + 1;
    update_ready(e);
  end;

  -- rsp_ready low for good
  rule "engine stops taking responses"
    forall i: engine_t do !stopped[i] end
  ==>
  begin
    stopped[e] := true;
  end;

end;

ruleset b: bank_t do

  -- in-order issue, only with a response queue entry free
  rule "bank issues"
    bank_queue[b].count > 0 & response_queue[b].count < RESPONSE_DEPTH
  ==>
  var
    command: command_t;
    w: word_t;
    e: engine_t;
    i: 0..QUEUE_DEPTH;
  begin
    command := bank_queue[b].entry[0];
    i := 1;
    while i < QUEUE_DEPTH do
      bank_queue[b].entry[i - 1] := bank_queue[b].entry[i];
      i := i + 1;
    end;
    bank_queue[b].count := bank_queue[b].count - 1;
    undefine bank_queue[b].entry[bank_queue[b].count];
    credit_return[b] := credit_return[b] + 1;

    e := command.engine;
    w := target[e][command.seq];
    if w != b then
      error "command reached the wrong bank";
    end;
    for s: seq_t do
      if s < command.seq & target[e][s] = w & !executed[e][s] then
        error "engine's commands to one word executed out of issue order";
      end;
    end;

    old_value[e][command.seq] := memory[w];
    executed[e][command.seq] := true;
    memory[w] := new_value(e, command.seq);
    if !serial_order_exists(w) then
      error "old values and final value of the word fit no serial order";
    end;

    response_queue[b].entry[response_queue[b].count].engine := e;
    response_queue[b].entry[response_queue[b].count].slot := command.slot;
    response_queue[b].entry[response_queue[b].count].data := old_value[e][command.seq];
    response_queue[b].count := response_queue[b].count + 1;
  end;

  -- freed queue entry comes back through a register
  rule "credit returns" credit_return[b] > 0 ==>
  begin
    if credits[b] + credit_return[b] > QUEUE_DEPTH then
      error "more credits than bank queue entries";
    end;
    credits[b] := credits[b] + 1;
    credit_return[b] := credit_return[b] - 1;
  end;

end;

invariant "credits, queued and returning commands add up to the queue depth"
  forall b: bank_t do
    credits[b] + credit_return[b] + bank_queue[b].count = QUEUE_DEPTH
  end;

-- progress
liveness "every engine that takes responses gets all of them, and nothing is left in flight"
  finished();

-- scenarios that must be reached
cover "a source waits while its bank has no credit"
  exists e: engine_t do
    source[e].valid & credits[bank_of(target[e][source[e].command.seq])] = 0
  end;

cover "an engine's later command to the other bank takes effect first"
  exists e: engine_t do
    exists s: seq_t do
      exists t: seq_t do
        s < t & target[e][s] != target[e][t] & executed[e][t] & !executed[e][s]
      end
    end
  end;

cover "the ingress FIFO is full and the ROB is not"
  exists e: engine_t do
    ingress[e].count = FIFO_DEPTH & source[e].valid & outstanding(e) < ROB_DEPTH
  end;

cover "one engine stops while the other still has commands to send"
  exists e: engine_t do
    stopped[e] & sent[1 - e] < COMMANDS
  end;
