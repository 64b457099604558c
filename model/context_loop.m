-- ============================================================================
-- context_loop.m  Context loop pipeline model, cycle by cycle
-- ============================================================================

-- Each macro access is placed in the cycle that uses the port, the read in
-- c2 and the write back in the cycle after c3. The registers in front of the
-- macro pins are folded into those cycles.

const
  SEQUENCES : 3;

type
  flow_t     : 0..1;
  template_t : enum { TEMPLATE_A, TEMPLATE_B };
  sequence_t : 0..SEQUENCES-1;
  decision_t : enum { UNDECIDED, ACCEPT, DROP };
  port_t     : enum { PORT_IDLE, PORT_WRITE_BACK, PORT_READ, PORT_INSTALL };
  command_t  : enum { NO_COMMAND, INSTALL, SUSPEND };

  -- Inputs of one cycle
  arrival_t  : enum { NO_FRAME, FLOW0_A, FLOW0_B, FLOW1_A, FLOW1_B };
  request_t  : enum { NO_REQUEST, INSTALL0_A, INSTALL0_B, INSTALL1_A,
                      INSTALL1_B, SUSPEND0, SUSPEND1 };

  word_t : record
    template : template_t;
    sequence : sequence_t;
  end;

  context_t : record
    valid    : boolean;
    template : template_t;
    sequence : sequence_t;
  end;

  frame_t : record
    flow     : flow_t;
    template : template_t;
    decision : decision_t;
  end;

var
  -- Context macros (one port) and valid array
  memory           : array [flow_t] of word_t;
  valid            : array [flow_t] of boolean;

  -- c1 address register, held while the write back owns the port
  address_busy     : boolean;
  address_frame    : frame_t;

  -- c2 context read register
  read_busy        : boolean;
  read_frame       : frame_t;
  read_context     : context_t;

  -- c3 pending-update register
  pending_live     : boolean;
  pending_flow     : flow_t;
  pending_context  : context_t;
  pending_write    : boolean;

  -- Context command from the register block
  command          : command_t;
  command_flow     : flow_t;
  command_template : template_t;

  -- Checker only: latest accepted context of each flow
  accepted         : array [flow_t] of context_t;

-- ============================================================================
-- Helpers
-- ============================================================================

-- The write back owns the port, a waiting read comes next, and an install
-- takes the port only in a cycle that neither of them uses.
function port_user() : port_t;
begin
  if pending_live & pending_write then
    return PORT_WRITE_BACK;
  elsif address_busy then
    return PORT_READ;
  elsif command = INSTALL then
    return PORT_INSTALL;
  else
    return PORT_IDLE;
  end;
end;

function stored_word(flow : flow_t) : word_t;
var word : word_t;
begin
  if pending_live & pending_write & pending_flow = flow then
    word.template := pending_context.template;
    word.sequence := pending_context.sequence;
  else
    word := memory[flow];
  end;
  return word;
end;

function sequence_distance(flow : flow_t) : sequence_t;
var word : word_t;
begin
  word := stored_word(flow);
  return (word.sequence + SEQUENCES - accepted[flow].sequence) % SEQUENCES;
end;

function stored_template(flow : flow_t) : template_t;
var word : word_t;
begin
  word := stored_word(flow);
  return word.template;
end;

function arrival_flow(arrival : arrival_t) : flow_t;
begin
  if arrival = FLOW1_A | arrival = FLOW1_B then
    return 1;
  end;
  return 0;
end;

function arrival_template(arrival : arrival_t) : template_t;
begin
  if arrival = FLOW0_B | arrival = FLOW1_B then
    return TEMPLATE_B;
  end;
  return TEMPLATE_A;
end;

function request_flow(request : request_t) : flow_t;
begin
  if request = INSTALL1_A | request = INSTALL1_B | request = SUSPEND1 then
    return 1;
  end;
  return 0;
end;

function request_template(request : request_t) : template_t;
begin
  if request = INSTALL0_B | request = INSTALL1_B then
    return TEMPLATE_B;
  end;
  return TEMPLATE_A;
end;

function loop_decided() : boolean;
begin
  return !address_busy | address_frame.decision != UNDECIDED;
end;

function input_allowed(arrival : arrival_t; decision : decision_t;
                       request : request_t) : boolean;
var reading : boolean;
begin
  reading := port_user() = PORT_READ;

  -- Command register takes one command at a time
  if request != NO_REQUEST & command != NO_COMMAND then
    return false;
  end;

  -- Next context read only after the previous decision, into a free c1
  if arrival != NO_FRAME & (!loop_decided() | (address_busy & !reading)) then
    return false;
  end;

  -- Decision known before c3
  if !loop_decided() then
    return !(reading & decision = UNDECIDED);
  end;
  return arrival != NO_FRAME | decision = UNDECIDED;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "reset"
begin
  for flow : flow_t do
    memory[flow].template := TEMPLATE_A;
    memory[flow].sequence := 0;
    valid[flow] := false;
    accepted[flow].valid := false;
    accepted[flow].template := TEMPLATE_A;
    accepted[flow].sequence := 0;
  end;

  address_busy := false;
  undefine address_frame;
  read_busy := false;
  undefine read_frame;
  undefine read_context;
  pending_live := false;
  undefine pending_flow;
  undefine pending_context;
  pending_write := false;

  command := NO_COMMAND;
  undefine command_flow;
  undefine command_template;
end;

-- ============================================================================
-- Clock
-- ============================================================================

ruleset arrival : arrival_t; decision : decision_t; request : request_t do
  rule "clock"
    input_allowed(arrival, decision, request)
  ==>
  var
    port          : port_t;
    used          : context_t;
    compress      : boolean;
    next_live     : boolean;
    next_flow     : flow_t;
    next_context  : context_t;
    next_write    : boolean;
    next_read     : boolean;
    next_frame    : frame_t;
    next_read_ctx : context_t;
  begin
    port := port_user();

    -- Decision
    if address_busy & address_frame.decision = UNDECIDED then
      address_frame.decision := decision;
    end;

    -- c4 write back
    next_live := pending_live;
    next_write := false;
    if pending_live then
      next_flow := pending_flow;
      next_context := pending_context;
    else
      undefine next_flow;
      undefine next_context;
    end;
    if port = PORT_WRITE_BACK then
      memory[pending_flow].template := pending_context.template;
      memory[pending_flow].sequence := pending_context.sequence;
    end;

    -- c3 bypass, compare and update
    if read_busy then
      if pending_live & pending_flow = read_frame.flow then
        used := pending_context;
      else
        used := read_context;
      end;

      assert used.valid = accepted[read_frame.flow].valid
        "c3 sees a stale valid bit";
      assert used.template = accepted[read_frame.flow].template
        "c3 sees a stale template";
      assert used.sequence = accepted[read_frame.flow].sequence
        "c3 sees a stale sequence";

      compress := read_frame.decision = ACCEPT & used.valid
                  & used.template = read_frame.template;
      if compress then
        accepted[read_frame.flow].sequence :=
          (accepted[read_frame.flow].sequence + 1) % SEQUENCES;
        next_live := true;
        next_flow := read_frame.flow;
        next_context := used;
        next_context.sequence := (used.sequence + 1) % SEQUENCES;
        next_write := true;
      else
        next_live := false;
        undefine next_flow;
        undefine next_context;
      end;
    end;

    -- c2 read, c1 address
    next_read := false;
    undefine next_frame;
    undefine next_read_ctx;
    if port = PORT_READ then
      next_read := true;
      next_frame := address_frame;
      next_read_ctx.valid := valid[address_frame.flow];
      next_read_ctx.template := memory[address_frame.flow].template;
      next_read_ctx.sequence := memory[address_frame.flow].sequence;
      address_busy := false;
      undefine address_frame;
    end;
    if arrival != NO_FRAME then
      address_busy := true;
      address_frame.flow := arrival_flow(arrival);
      address_frame.template := arrival_template(arrival);
      address_frame.decision := decision;
    end;

    -- Commands act after c3 in their cycle
    if command = SUSPEND then
      valid[command_flow] := false;
      accepted[command_flow].valid := false;
      if next_live & next_flow = command_flow then
        next_context.valid := false;
      end;
      if next_read & next_frame.flow = command_flow then
        next_read_ctx.valid := false;
      end;
      command := NO_COMMAND;
    elsif command = INSTALL & port = PORT_INSTALL then
      memory[command_flow].template := command_template;
      memory[command_flow].sequence := 0;
      valid[command_flow] := true;
      accepted[command_flow].valid := true;
      accepted[command_flow].template := command_template;
      accepted[command_flow].sequence := 0;
      if next_live & next_flow = command_flow then
        next_context := accepted[command_flow];
        next_write := false;
      end;
      command := NO_COMMAND;
    end;
    if command = NO_COMMAND then
      undefine command_flow;
      undefine command_template;
    end;
    switch request
      case INSTALL0_A, INSTALL0_B, INSTALL1_A, INSTALL1_B:
        command := INSTALL;
        command_flow := request_flow(request);
        command_template := request_template(request);
      case SUSPEND0, SUSPEND1:
        command := SUSPEND;
        command_flow := request_flow(request);
    end;

    pending_live := next_live;
    pending_write := next_write;
    if next_live then
      pending_flow := next_flow;
      pending_context := next_context;
    else
      undefine pending_flow;
      undefine pending_context;
    end;
    read_busy := next_read;
    if next_read then
      read_frame := next_frame;
      read_context := next_read_ctx;
    else
      undefine read_frame;
      undefine read_context;
    end;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

-- The sequence counts modulo SEQUENCES, so one step behind shows as a
-- distance of SEQUENCES - 1.
invariant "no accepted update is lost"
  forall flow : flow_t do sequence_distance(flow) != SEQUENCES - 1 endforall;

invariant "the context never runs ahead of what was accepted"
  forall flow : flow_t do sequence_distance(flow) != 1 endforall;

invariant "the stored template and valid bit are the latest accepted ones"
  forall flow : flow_t do
    stored_template(flow) = accepted[flow].template
    & valid[flow] = accepted[flow].valid
  endforall;

liveness "the loop drains and every command completes"
  !address_busy & !read_busy & !(pending_live & pending_write)
  & command = NO_COMMAND;
