-- Bank pipeline of one slice, one rule firing per clock edge

const
  WORDS: 2;
  VALUES: 4;
  RESPONSE_DEPTH: 5;
  SCRIPT_LENGTH: 8;
  SCRIPTS: 3;

type
  word_t: 0..WORDS-1;
  value_t: 0..VALUES-1;

  -- PARTIAL is a WRITE whose byte enables cover the low half of the word only
  op_t: enum { READ, WRITE, PARTIAL, FADD, SWAP };

  command_t: record
    op: op_t;
    word: word_t;
    data: value_t;
  end;

  -- issued at the last edge, SRAM output valid
  issue_stage_t: record
    valid: boolean;
    command: command_t;
    near: boolean;
    far: boolean;
    sram_data: value_t;
    expected: value_t;
  end;

  -- read register loaded
  read_stage_t: record
    valid: boolean;
    command: command_t;
    near: boolean;
    read_register: value_t;
    expected: value_t;
  end;

  -- result register loaded; only a read-modify-write keeps its word and result
  result_stage_t: record
    valid: boolean;
    rmw: boolean;
    word: word_t;
    result: value_t;
  end;

  lock_entry_t: record
    valid: boolean;
    word: word_t;
  end;

var
  queue_valid: boolean;
  queue_head: command_t;
  issue_stage: issue_stage_t;
  read_stage: read_stage_t;
  result_stage: result_stage_t;
  -- lock[0] issued one cycle earlier, lock[1] two cycles earlier
  lock: array [0..1] of lock_entry_t;
  sram: array [word_t] of value_t;
  responses: 0..RESPONSE_DEPTH;
  waited: 0..3;

  -- serial reference in issue order
  reference: array [word_t] of value_t;

  -- directed throughput runs, 0 for free inputs
  script: 0..SCRIPTS;
  step: 0..SCRIPT_LENGTH;
  edge: 0..2 * SCRIPT_LENGTH + 1;

function is_rmw(op: op_t): boolean;
begin
  return op = PARTIAL | op = FADD | op = SWAP;
end;

function alu(op: op_t; operand: value_t; data: value_t): value_t;
begin
  switch op
    case PARTIAL:
      return (operand / 2) * 2 + data % 2;
    case FADD:
      return (operand + data) % VALUES;
    case SWAP:
      return data;
  else
    return operand;
  end;
end;

function response_of(op: op_t; operand: value_t): value_t;
begin
  if op = WRITE | op = PARTIAL then
    return 0;
  end;
  return operand;
end;

function in_flight(): 0..3;
var
  count: 0..3;
begin
  count := 0;
  if issue_stage.valid then count := count + 1; end;
  if read_stage.valid then count := count + 1; end;
  if result_stage.valid then count := count + 1; end;
  return count;
end;

-- the result register writes back at this edge
function write_back_slot(): boolean;
begin
  return result_stage.valid & result_stage.rmw;
end;

function lock_match(w: word_t): boolean;
begin
  return (lock[0].valid & lock[0].word = w) | (lock[1].valid & lock[1].word = w);
end;

function full_write_waits(): boolean;
begin
  return queue_valid & queue_head.op = WRITE & lock_match(queue_head.word);
end;

function response_room(): boolean;
begin
  return responses + in_flight() < RESPONSE_DEPTH;
end;

function will_issue(): boolean;
begin
  return queue_valid & !write_back_slot() & !full_write_waits() & response_room();
end;

-- throughput scripts, all on word 0
function script_op(s: 1..SCRIPTS; i: 0..SCRIPT_LENGTH-1): op_t;
begin
  switch s
    case 1:
      if i % 2 = 0 then return WRITE; else return READ; end;
    case 2:
      if i < 4 then return READ; else return WRITE; end;
  else
    return FADD;
  end;
end;

function script_data(s: 1..SCRIPTS; i: 0..SCRIPT_LENGTH-1): value_t;
begin
  if script_op(s, i) = READ then
    return 0;
  end;
  return (i + 1) % VALUES;
end;

procedure clear_stages();
begin
  queue_valid := false;
  undefine queue_head;
  issue_stage.valid := false;
  undefine issue_stage.command;
  issue_stage.near := false;
  issue_stage.far := false;
  undefine issue_stage.sram_data;
  undefine issue_stage.expected;
  read_stage.valid := false;
  undefine read_stage.command;
  read_stage.near := false;
  undefine read_stage.read_register;
  undefine read_stage.expected;
  result_stage.valid := false;
  result_stage.rmw := false;
  undefine result_stage.word;
  undefine result_stage.result;
  for i := 0 to 1 do
    lock[i].valid := false;
    undefine lock[i].word;
  end;
  responses := 0;
  waited := 0;
end;

startstate "reset, free inputs"
  clear_stages();
  for w: word_t do
    sram[w] := 0;
    reference[w] := 0;
  end;
  script := 0;
  undefine step;
  undefine edge;
end;

ruleset s: 1..SCRIPTS do
  startstate "reset, throughput script"
    clear_stages();
    for w: word_t do
      sram[w] := 0;
      reference[w] := 0;
    end;
    script := s;
    step := 0;
    edge := 0;
  end;
end;

-- Responses are taken at every edge. A full response queue only delays issue,
-- as an empty bank queue does, and free arrivals already cover every gap.
ruleset arrive: boolean; op: op_t; word: word_t; data: value_t do
  rule "clock edge"
    -- one encoding of each input
    (arrive | (op = READ & word = 0 & data = 0))
    & (op != READ | data = 0)
    & (op != PARTIAL | data < 2)
    -- the bank queue has room after this edge
    & (!arrive | !queue_valid | will_issue())
    & (script = 0
       | (arrive = (step < SCRIPT_LENGTH & (!queue_valid | will_issue()))
          & (!arrive | (op = script_op(script, step)
                        & word = 0
                        & data = script_data(script, step)))))
  ==>
  var
    issue: boolean;
    write_back: boolean;
    port_uses: 0..2;
    command: command_t;
    next_issue: issue_stage_t;
    next_read: read_stage_t;
    next_result: result_stage_t;
    operand: value_t;
    old: value_t;
  begin
    issue := will_issue();
    write_back := write_back_slot();
    port_uses := 0;

    -- write-back of the read-modify-write issued three edges ago
    if write_back then
      sram[result_stage.word] := result_stage.result;
      port_uses := port_uses + 1;
    end;

    -- issue
    next_issue.valid := false;
    undefine next_issue.command;
    next_issue.near := false;
    next_issue.far := false;
    undefine next_issue.sram_data;
    undefine next_issue.expected;
    if issue then
      command := queue_head;
      next_issue.valid := true;
      next_issue.command.op := command.op;
      if port_uses = 1 then
        error "two SRAM accesses at one edge";
      end;
      port_uses := port_uses + 1;

      old := reference[command.word];
      if command.op = WRITE then
        sram[command.word] := command.data;
        reference[command.word] := command.data;
      else
        next_issue.near := lock[0].valid & lock[0].word = command.word;
        next_issue.far := lock[1].valid & lock[1].word = command.word;
        if !next_issue.far then
          next_issue.sram_data := sram[command.word];
        end;
        next_issue.expected := response_of(command.op, old);
        reference[command.word] := alu(command.op, old, command.data);
      end;
      if is_rmw(command.op) then
        next_issue.command.word := command.word;
        next_issue.command.data := command.data;
      end;
    end;

    -- a waiting head leaves the port idle only for the full-write wait or a full response queue
    if queue_valid & !issue & port_uses = 0 & !full_write_waits() & response_room() then
      error "SRAM slot lost with a command waiting";
    end;
    if queue_valid & !issue then
      if waited = 3 then
        error "command waits more than three edges at the head of the bank queue";
      end;
      waited := waited + 1;
    else
      waited := 0;
    end;

    -- read register, with the result register bypass for a match two cycles earlier
    next_read.valid := false;
    undefine next_read.command;
    next_read.near := false;
    undefine next_read.read_register;
    undefine next_read.expected;
    if issue_stage.valid then
      next_read.valid := true;
      next_read.command := issue_stage.command;
      if issue_stage.command.op != WRITE then
        next_read.near := issue_stage.near;
        next_read.expected := issue_stage.expected;
        -- with a near match the forward mux ignores the read register, so it is left empty
        if issue_stage.far & !issue_stage.near then
          next_read.read_register := result_stage.result;
        elsif !issue_stage.near then
          next_read.read_register := issue_stage.sram_data;
        end;
      end;
    end;

    -- result register, with the forward mux for a match one cycle earlier
    next_result.valid := false;
    next_result.rmw := false;
    undefine next_result.word;
    undefine next_result.result;
    if read_stage.valid then
      next_result.valid := true;
      if read_stage.command.op != WRITE then
        if read_stage.near then
          operand := result_stage.result;
        else
          operand := read_stage.read_register;
        end;
        if response_of(read_stage.command.op, operand) != read_stage.expected then
          error "response differs from the serial reference";
        end;
        if is_rmw(read_stage.command.op) then
          next_result.rmw := true;
          next_result.word := read_stage.command.word;
          next_result.result := alu(read_stage.command.op, operand, read_stage.command.data);
        end;
      end;
    end;

    -- response queue
    if responses > 0 then
      responses := responses - 1;
    end;
    if result_stage.valid then
      responses := responses + 1;
    end;

    issue_stage := next_issue;
    read_stage := next_read;
    result_stage := next_result;

    -- lock table
    lock[1] := lock[0];
    if issue & is_rmw(command.op) then
      lock[0].valid := true;
      lock[0].word := command.word;
    else
      lock[0].valid := false;
      undefine lock[0].word;
    end;

    -- bank queue
    if issue then
      queue_valid := false;
      undefine queue_head;
    end;
    if arrive then
      queue_valid := true;
      queue_head.op := op;
      queue_head.word := word;
      if op = READ then
        undefine queue_head.data;
      else
        queue_head.data := data;
      end;
    end;

    -- script progress
    if script != 0 then
      if arrive then
        step := step + 1;
      end;
      if edge < 2 * SCRIPT_LENGTH + 1 then
        edge := edge + 1;
      end;
    end;
  end;
end;

-- SRAM against the reference where no read-modify-write is in flight
invariant "SRAM holds the serial reference"
  forall w: word_t do
    (issue_stage.valid & is_rmw(issue_stage.command.op) & issue_stage.command.word = w)
    | (read_stage.valid & is_rmw(read_stage.command.op) & read_stage.command.word = w)
    | (result_stage.valid & result_stage.rmw & result_stage.word = w)
    | sram[w] = reference[w]
  end;

invariant "lock table holds the read-modify-writes of the last two issues"
  (lock[0].valid = (issue_stage.valid & is_rmw(issue_stage.command.op)))
  & (lock[1].valid = (read_stage.valid & is_rmw(read_stage.command.op)));

-- The first command enters the queue at edge 0 and issues at edge 1. Reads and
-- full writes then issue at one per edge, and read-modify-writes at one per two.
invariant "scripts issue at one command per cycle, or per two cycles for read-modify-writes"
  script = 0
  | (step = SCRIPT_LENGTH & !queue_valid)
  | edge <= (script = 3 ? 2 * SCRIPT_LENGTH : SCRIPT_LENGTH);

-- hazards that must be reached
cover "read takes the result register two cycles after a matching read-modify-write"
  issue_stage.valid & issue_stage.far & issue_stage.command.op = READ;

cover "read-modify-write takes the forward mux one cycle after a matching one"
  read_stage.valid & read_stage.near & is_rmw(read_stage.command.op);

cover "both bypasses on one command"
  issue_stage.valid & issue_stage.near & issue_stage.far;

cover "full write waits on a matching read-modify-write"
  full_write_waits() & !write_back_slot();

cover "read waits on a write-back slot"
  queue_valid & queue_head.op = READ & write_back_slot();
