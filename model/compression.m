-- ============================================================================
-- compression.m  Header compression message model
-- ============================================================================

-- Two flows share one context slot, as two 5-tuples that hash to the same
-- flow index do. The slot is moved between them by the replacement sequence.

const
  CLASSES     : 2;
  QUEUE_DEPTH : 3;
  LINK_DEPTH  : 3;
  SEQUENCES   : 4;    -- compressed frames per install, to bound the model
  INSTALLS    : 4;

type
  template_t : enum { TEMPLATE_A, TEMPLATE_B };
  class_t    : 0..CLASSES-1;
  slot_t     : 0..QUEUE_DEPTH-1;
  link_t     : 0..LINK_DEPTH-1;
  sequence_t : 0..SEQUENCES-1;
  count_t    : 0..SEQUENCES;
  install_t  : 0..INSTALLS;
  epoch_t    : 0..1;
  kind_t     : enum { COMPRESSED, UPDATE };
  driver_t   : enum { IDLE, DRAINING, AWAITING_ACK };

  -- The sequence is carried whole. The install number is a checker-only
  -- field that names the install a header was compressed under.
  message_t : record
    kind     : kind_t;
    template : template_t;
    sequence : sequence_t;
    epoch    : epoch_t;
    install  : install_t;
  end;

  queue_t : record
    count : 0..QUEUE_DEPTH;
    entry : array [slot_t] of message_t;
  end;

  link_queue_t : record
    count : 0..LINK_DEPTH;
    entry : array [link_t] of message_t;
  end;

var
  -- Compressor context slot and global epoch
  slot_valid    : boolean;
  slot_template : template_t;
  slot_sequence : count_t;
  epoch         : epoch_t;

  -- Block: class queues and the egress FIFO entry
  queue         : array [class_t] of queue_t;
  egress_full   : boolean;
  egress        : message_t;

  -- Framer, modem and air, in order
  link          : link_queue_t;

  -- Far-end decompressor slot
  far_valid     : boolean;
  far_template  : template_t;
  far_install   : install_t;
  far_seen      : array [sequence_t] of boolean;
  ack_in_flight : boolean;

  -- Driver running the replacement sequence
  driver        : driver_t;
  new_template  : template_t;
  installs      : install_t;

-- ============================================================================
-- Helpers
-- ============================================================================

function drain_done() : boolean;
begin
  for c : class_t do
    for i : slot_t do
      if i < queue[c].count then
        if queue[c].entry[i].kind = COMPRESSED then
          if queue[c].entry[i].epoch != epoch then
            return false;
          end;
        end;
      end;
    end;
  end;
  if egress_full then
    if egress.kind = COMPRESSED then
      if egress.epoch != epoch then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure enqueue(c : class_t; message : message_t);
begin
  queue[c].entry[queue[c].count] := message;
  queue[c].count := queue[c].count + 1;
end;

procedure pop_link();
begin
  for i : link_t do
    if i + 1 < link.count then
      link.entry[i] := link.entry[i + 1];
    end;
  end;
  link.count := link.count - 1;
  undefine link.entry[link.count];
end;

function block_empty() : boolean;
begin
  return !egress_full & forall c : class_t do queue[c].count = 0 endforall;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "reset"
begin
  slot_valid := false;
  undefine slot_template;
  undefine slot_sequence;
  epoch := 0;

  for c : class_t do
    queue[c].count := 0;
    undefine queue[c].entry;
  end;
  egress_full := false;
  undefine egress;
  link.count := 0;
  undefine link.entry;

  far_valid := false;
  undefine far_template;
  undefine far_install;
  undefine far_seen;
  ack_in_flight := false;

  driver := IDLE;
  undefine new_template;
  installs := 0;
end;

-- ============================================================================
-- Ingress
-- ============================================================================

-- A frame dropped at the decision, or one that does not match, leaves the
-- context and the queues as they were, so only compressed frames get a rule.
ruleset flow : template_t; c : class_t do
  rule "frame accepted and compressed"
    slot_valid & slot_template = flow & slot_sequence < SEQUENCES
    & queue[c].count < QUEUE_DEPTH
  ==>
  var message : message_t;
  begin
    message.kind := COMPRESSED;
    message.template := flow;
    message.sequence := slot_sequence;
    message.epoch := epoch;
    message.install := installs;
    enqueue(c, message);
    slot_sequence := slot_sequence + 1;
  end;
end;

-- ============================================================================
-- Scheduler and egress
-- ============================================================================

-- Either class can go first, so frames of one flow are reordered.
ruleset c : class_t do
  rule "scheduler sends the head of a class"
    queue[c].count > 0 & !egress_full
  ==>
  begin
    egress := queue[c].entry[0];
    egress_full := true;
    for i : slot_t do
      if i + 1 < queue[c].count then
        queue[c].entry[i] := queue[c].entry[i + 1];
      end;
    end;
    queue[c].count := queue[c].count - 1;
    undefine queue[c].entry[queue[c].count];
  end;
end;

rule "framer accepts the frame"
  egress_full & link.count < LINK_DEPTH
==>
begin
  link.entry[link.count] := egress;
  link.count := link.count + 1;
  egress_full := false;
  undefine egress;
end;

-- The far-end update is assumed to be retransmitted by its own management
-- protocol, so only compressed frames are lost.
rule "modem reset drops the packet being sent"
  egress_full & egress.kind = COMPRESSED
==>
begin
  egress_full := false;
  undefine egress;
end;

rule "frame lost on the air"
  link.count > 0 & link.entry[0].kind = COMPRESSED
==>
begin
  pop_link();
end;

-- ============================================================================
-- Far end
-- ============================================================================

rule "far end receives a frame"
  link.count > 0
==>
var message : message_t;
begin
  message := link.entry[0];
  pop_link();

  if message.kind = UPDATE then
    if ack_in_flight then
      error "far end receives an update while its last one is unacknowledged";
    end;
    far_valid := true;
    far_template := message.template;
    far_install := message.install;
    for s : sequence_t do
      far_seen[s] := false;
    end;
    ack_in_flight := true;
  else
    if !far_valid then
      error "far end holds no context for a compressed header";
    end;
    if far_template != message.template then
      error "far end restores the wrong template";
    end;
    if far_install != message.install then
      error "far end decodes against another install";
    end;
    if far_seen[message.sequence] then
      error "far end receives one sequence number twice";
    end;
    far_seen[message.sequence] := true;
  end;
end;

-- ============================================================================
-- Driver
-- ============================================================================

-- A suspend while DRAIN_DONE is 0 is ignored, and the driver tries again.
ruleset template : template_t do
  rule "driver suspends the slot"
    driver = IDLE & installs < INSTALLS
  ==>
  begin
    if drain_done() then
      slot_valid := false;
      undefine slot_template;
      undefine slot_sequence;
      epoch := 1 - epoch;
      driver := DRAINING;
      new_template := template;
    end;
  end;
end;

-- The update goes through the block as an ordinary frame, so it follows
-- every frame that the framer has already accepted.
ruleset c : class_t do
  rule "driver sends the far-end update"
    driver = DRAINING & drain_done() & queue[c].count < QUEUE_DEPTH
  ==>
  var message : message_t;
  begin
    undefine message;
    message.kind := UPDATE;
    message.template := new_template;
    message.install := installs + 1;
    enqueue(c, message);
    driver := AWAITING_ACK;
  end;
end;

rule "driver receives the acknowledgement and installs"
  ack_in_flight
==>
begin
  if driver != AWAITING_ACK then
    error "driver receives an acknowledgement it did not ask for";
  end;
  ack_in_flight := false;
  slot_valid := true;
  slot_template := new_template;
  slot_sequence := 0;
  installs := installs + 1;
  driver := IDLE;
  undefine new_template;
end;

-- The epoch is global, so a suspend of any other flow flips it as well.
rule "driver suspends another flow"
  true
==>
begin
  if drain_done() then
    epoch := 1 - epoch;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

liveness "every frame is delivered and the driver becomes idle"
  driver = IDLE & !ack_in_flight & block_empty() & link.count = 0;
