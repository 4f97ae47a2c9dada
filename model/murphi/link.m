-- SIZES
const
  CREDITS: 3;     -- link credits each way, and the depth of both FIFOs
  TAGS: 3;
  WINDOW: 2;      -- commands the partner keeps outstanding
  LONGEST: 3;     -- longest legal command and longest status

type
  Tag: 0..TAGS-1;
  Credit: 0..CREDITS;
  Slot: 0..CREDITS-1;
  Position: 0..LONGEST;
  Outstanding: 0..WINDOW;
  Kind: enum { PREEMPT, READ, WRITE, LONG };
  Source: enum { NOTHING, COMPLETION, PENDING };

  Command: record
    tag: Tag;
    kind: Kind;
    index: Position;
    last: boolean;
  end;

  Status: record
    tag: Tag;
    length: 2..3;
    index: 0..2;
    last: boolean;
    completion: boolean;
  end;

var
  -- LINK PARTNER
  partner_credits: Credit;
  partner_sending: boolean;
  send_tag: Tag;
  send_kind: Kind;
  send_index: Position;
  partner_receiving: boolean;
  receive_head: Status;
  receive_index: 0..2;
  resets_enabled: boolean;

  -- WIRES
  rx_wire_full: boolean;
  rx_wire: Command;
  rx_credit_wire: Credit;
  tx_wire_full: boolean;
  tx_wire: Status;
  tx_credit_wire: Credit;

  -- LINK, MANAGEMENT DOMAIN
  rx_length: Position;
  rx_drop: boolean;
  rx_return: Credit;
  rx_held: Credit;
  tx_credits: Credit;
  tx_sending: boolean;

  -- FIFOS
  command_fifo: array [Slot] of Command;
  command_count: 0..CREDITS;
  command_published: 0..CREDITS;
  response_fifo: array [Slot] of Status;
  response_count: 0..CREDITS;
  response_published: 0..CREDITS;

  -- DECODER, CORE DOMAIN
  core_reset: boolean;
  pending: boolean;
  pending_status: Status;
  swap_running: boolean;
  swap_tag: Tag;
  held: boolean;
  held_tag: Tag;
  held_written: boolean;
  held_sent: boolean;
  held_position: Credit;
  write_source: Source;
  write_index: 0..2;

  -- CHECKER
  oldest: Tag;
  outstanding: Outstanding;
  command_kind: array [Tag] of Kind;
  lost: array [Tag] of boolean;
  popped: array [Tag] of boolean;
  published: array [Tag] of boolean;
  swap_owed: boolean;
  swap_owed_tag: Tag;
  completion_seen: boolean;
  completion_seen_tag: Tag;

-- HELPERS
-- A LONG packet is one flit longer than any legal command.
function command_length(kind: Kind): 1..LONGEST+1;
begin
  switch kind
    case PREEMPT: return 1;
    case READ: return 1;
    case WRITE: return 3;
    case LONG: return LONGEST + 1;
  endswitch;
end;

function status_length(kind: Kind): Position;
begin
  if kind = READ then
    return 3;
  endif;
  return 2;
end;

function distance(tag: Tag): 0..TAGS-1;
begin
  return (tag + TAGS - oldest) % TAGS;
end;

function next_tag(): Tag;
begin
  return (oldest + outstanding) % TAGS;
end;

procedure forget(tag: Tag);
begin
  undefine command_kind[tag];
  lost[tag] := false;
  popped[tag] := false;
  published[tag] := false;
end;

procedure clear_command_fifo();
begin
  for i: Slot do
    undefine command_fifo[i];
  endfor;
  command_count := 0;
  command_published := 0;
end;

procedure clear_response_fifo();
begin
  for i: Slot do
    undefine response_fifo[i];
  endfor;
  response_count := 0;
  response_published := 0;
end;

procedure clear_write();
begin
  write_source := NOTHING;
  write_index := 0;
end;


-- PARTNER CHECKS
procedure accept_status(head: Status);
var
  gap: 0..TAGS-1;
begin
  if outstanding > 0 & distance(head.tag) < outstanding then
    gap := distance(head.tag);
    assert !lost[head.tag] "status for a command that was dropped";
    for k := 0 to TAGS - 1 do
      if k < gap then
        assert lost[(oldest + k) % TAGS] "a command got no status";
      endif;
    endfor;
    assert head.length = status_length(command_kind[head.tag]) "status length does not fit its command";
    assert !head.completion | command_kind[head.tag] = PREEMPT "completion status for a command that is not PREEMPT";
    assert !(swap_owed & swap_owed_tag = head.tag) | head.completion "accepted PREEMPT answered without a completion";
    if swap_owed & swap_owed_tag = head.tag then
      swap_owed := false;
      undefine swap_owed_tag;
    endif;
    if head.completion then
      completion_seen := true;
      completion_seen_tag := head.tag;
    else
      completion_seen := false;
      undefine completion_seen_tag;
    endif;
    for k := 0 to TAGS - 1 do
      if k <= gap then
        forget((oldest + k) % TAGS);
      endif;
    endfor;
    oldest := (head.tag + 1) % TAGS;
    outstanding := outstanding - gap - 1;
  else
    assert head.completion & completion_seen & completion_seen_tag = head.tag "unexpected status";
  endif;
end;

-- PARTNER RULES
ruleset kind: Kind do
  rule "partner starts a command"
    !partner_sending & outstanding < WINDOW
    & !(completion_seen & completion_seen_tag = next_tag())
  ==>
  begin
    send_tag := next_tag();
    send_kind := kind;
    send_index := 0;
    partner_sending := true;
    command_kind[send_tag] := kind;
    lost[send_tag] := false;
    popped[send_tag] := false;
    published[send_tag] := false;
    outstanding := outstanding + 1;
  end;
end;

rule "partner sends a command flit"
  partner_sending & partner_credits > 0 & !rx_wire_full
==>
begin
  rx_wire.tag := send_tag;
  rx_wire.kind := send_kind;
  rx_wire.index := send_index;
  rx_wire.last := send_index = command_length(send_kind) - 1;
  rx_wire_full := true;
  partner_credits := partner_credits - 1;
  if rx_wire.last then
    partner_sending := false;
    undefine send_tag;
    undefine send_kind;
    send_index := 0;
  else
    send_index := send_index + 1;
  endif;
end;

rule "partner takes a credit"
  rx_credit_wire > 0
==>
begin
  assert partner_credits < CREDITS "credit returned beyond the partner's full count";
  rx_credit_wire := rx_credit_wire - 1;
  partner_credits := partner_credits + 1;
end;

rule "partner takes a status flit"
  tx_wire_full
==>
var
  flit: Status;
begin
  flit := tx_wire;
  undefine tx_wire;
  tx_wire_full := false;
  assert tx_credit_wire < CREDITS "status flit sent without a credit";
  tx_credit_wire := tx_credit_wire + 1;
  if !partner_receiving then
    assert flit.index = 0 "status packet starts without its header";
    receive_head := flit;
    receive_index := 0;
    partner_receiving := true;
  else
    assert flit.index = receive_index + 1 & flit.tag = receive_head.tag "status packets cut or joined";
    receive_index := flit.index;
  endif;
  assert flit.last = (flit.index = receive_head.length - 1) "status last flag misplaced";
  if flit.last then
    accept_status(receive_head);
    partner_receiving := false;
    undefine receive_head;
    receive_index := 0;
  endif;
end;

rule "partner gives up on a lost command"
  outstanding > 0 & lost[oldest]
==>
begin
  forget(oldest);
  oldest := (oldest + 1) % TAGS;
  outstanding := outstanding - 1;
end;

-- Stands for the partner's timeout, and keeps the small tag space from blocking.
rule "partner forgets the last completion"
  completion_seen
  & !(held & held_tag = completion_seen_tag)
  & !(tx_wire_full & tx_wire.tag = completion_seen_tag)
  & !(partner_receiving & receive_head.tag = completion_seen_tag)
  & forall i: Slot do
      i >= response_count | response_fifo[i].tag != completion_seen_tag
    end
==>
begin
  completion_seen := false;
  undefine completion_seen_tag;
end;

-- LINK RECEIVER
rule "link takes a command flit"
  rx_wire_full
==>
var
  flit: Command;
begin
  flit := rx_wire;
  undefine rx_wire;
  rx_wire_full := false;
  if core_reset | rx_drop then
    -- checker: dropping the tail of a decoded or truncated packet loses no command
    if !popped[flit.tag] & (core_reset | flit.kind != LONG) then
      lost[flit.tag] := true;
    endif;
    if core_reset then
      rx_held := rx_held + 1;
    else
      rx_return := rx_return + 1;
    endif;
    rx_drop := !flit.last;
  else
    assert command_count < CREDITS "command flit arrived with the FIFO full";
    command_fifo[command_count] := flit;
    command_count := command_count + 1;
    rx_length := rx_length + 1;
    -- Publish an overlong packet at the legal maximum and drop its tail, or it never fits.
    if flit.last | rx_length = LONGEST then
      command_published := command_count;
      rx_drop := !flit.last;
      rx_length := 0;
    endif;
  endif;
end;

rule "link returns a credit"
  rx_return > 0 & rx_credit_wire < CREDITS
==>
begin
  rx_return := rx_return - 1;
  rx_credit_wire := rx_credit_wire + 1;
end;

-- LINK TRANSMITTER
-- No packet follows an unconfirmed completion, so that a repeat can only come next to it.
rule "link starts a status packet"
  !tx_sending & response_published > 0 & response_fifo[0].length <= tx_credits
  & !(held & held_sent)
==>
begin
  tx_sending := true;
end;

rule "link sends a status flit"
  tx_sending & !tx_wire_full
==>
var
  flit: Status;
begin
  flit := response_fifo[0];
  for i: Slot do
    if i < CREDITS - 1 then
      response_fifo[i] := response_fifo[i + 1];
    else
      undefine response_fifo[i];
    endif;
  endfor;
  response_count := response_count - 1;
  response_published := response_published - 1;
  tx_wire := flit;
  tx_wire_full := true;
  tx_credits := tx_credits - 1;
  if flit.last then
    tx_sending := false;
  endif;

  -- The completion counts as delivered only when the credit of its last flit returns,
  -- because a management reset also resets the partner and loses a flit still in flight.
  if held & held_written & !held_sent then
    held_position := held_position - 1;
    if held_position = 0 then
      held_sent := true;
      held_position := CREDITS - tx_credits;
    endif;
  endif;
end;

rule "link takes a tx credit"
  tx_credit_wire > 0
==>
begin
  assert tx_credits < CREDITS "tx credit beyond the block's full count";
  tx_credit_wire := tx_credit_wire - 1;
  tx_credits := tx_credits + 1;

  if held & held_sent then
    held_position := held_position - 1;
    if held_position = 0 then
      held := false;
      held_written := false;
      held_sent := false;
      undefine held_tag;
    endif;
  endif;
end;

-- DECODER
rule "decoder takes a command"
  !core_reset & !pending & command_published > 0
  & (held -> command_fifo[0].kind != PREEMPT)
==>
var
  size: Position;
  head: Command;
begin
  head := command_fifo[0];
  assert head.index = 0 "command packet starts without its header";
  size := 1;
  while size < LONGEST & !command_fifo[size - 1].last do
    assert size < command_published "command packet published before its end";
    size := size + 1;
  endwhile;
  for i := 0 to LONGEST - 1 do
    if i < size then
      assert command_fifo[i].tag = head.tag & command_fifo[i].index = i "command packets cut or joined";
    endif;
  endfor;
  if head.kind = LONG then
    assert !command_fifo[size - 1].last & size = LONGEST "overlong command not truncated";
  else
    assert command_fifo[size - 1].last & size = command_length(head.kind) "command packet cut";
  endif;

  for i: Slot do
    if i + size < CREDITS then
      command_fifo[i] := command_fifo[i + size];
    else
      undefine command_fifo[i];
    endif;
  endfor;
  command_count := command_count - size;
  command_published := command_published - size;
  rx_return := rx_return + size;
  popped[head.tag] := true;

  -- dispatch
  if head.kind = PREEMPT & !swap_running then
    swap_running := true;
    swap_tag := head.tag;
    swap_owed := true;
    swap_owed_tag := head.tag;
  else
    pending := true;
    pending_status.tag := head.tag;
    pending_status.length := status_length(head.kind);
    pending_status.index := 0;
    pending_status.last := false;
    pending_status.completion := false;
  endif;
end;

rule "swap ends"
  swap_running & !core_reset
==>
begin
  swap_running := false;
  held := true;
  held_tag := swap_tag;
  held_written := false;
  held_sent := false;
  held_position := 0;
  undefine swap_tag;
end;

-- A later status waits for the completion ahead of it, which keeps command order.
rule "decoder starts a status"
  !core_reset & write_source = NOTHING
  & ((held & !held_written & CREDITS - response_count >= 2)
     | (pending & !swap_running & !(held & !held_written)
        & CREDITS - response_count >= pending_status.length))
==>
begin
  if held & !held_written then
    write_source := COMPLETION;
  else
    write_source := PENDING;
  endif;
  write_index := 0;
end;

rule "decoder writes a status flit"
  !core_reset & write_source != NOTHING
==>
var
  flit: Status;
begin
  if write_source = COMPLETION then
    flit.tag := held_tag;
    flit.length := 2;
    flit.completion := true;
  else
    flit := pending_status;
  endif;
  flit.index := write_index;
  flit.last := write_index = flit.length - 1;
  response_fifo[response_count] := flit;
  response_count := response_count + 1;
  if flit.last then
    response_published := response_count;
    published[flit.tag] := true;
    if write_source = COMPLETION then
      held_written := true;
      held_position := response_count;
    else
      pending := false;
      undefine pending_status;
    endif;
    clear_write();
  else
    write_index := write_index + 1;
  endif;
end;

-- RESETS
rule "core reset asserts"
  resets_enabled & !core_reset
==>
begin
  core_reset := true;

  -- checker: commands in the FIFO and in the decoder are lost, statuses in the response FIFO kept
  for t: Tag do
    if distance(t) < outstanding & !published[t] & popped[t] then
      lost[t] := true;
    endif;
  endfor;
  for i: Slot do
    if i < command_count then
      lost[command_fifo[i].tag] := true;
    endif;
  endfor;

  -- command FIFO flushed, its credits held until release
  rx_held := rx_held + command_count;
  clear_command_fifo();
  if rx_length > 0 then
    rx_drop := true;
  endif;
  rx_length := 0;

  -- response FIFO keeps its whole packets
  for i: Slot do
    if i >= response_published then
      undefine response_fifo[i];
    endif;
  endfor;
  response_count := response_published;
  clear_write();

  pending := false;
  undefine pending_status;
  swap_running := false;
  undefine swap_tag;
  held := false;
  undefine held_tag;
  held_written := false;
  held_sent := false;
  held_position := 0;

  swap_owed := false;
  undefine swap_owed_tag;
end;

rule "core reset releases"
  core_reset
==>
begin
  core_reset := false;
  rx_return := rx_return + rx_held;
  rx_held := 0;
end;

rule "management reset"
  resets_enabled
==>
begin
  -- checker: the link may lose all but an accepted PREEMPT and a status the decoder still holds
  for t: Tag do
    if distance(t) < outstanding
       & !(swap_owed & swap_owed_tag = t)
       & (!popped[t] | published[t]) then
      lost[t] := true;
    endif;
    published[t] := false;
  endfor;

  partner_credits := CREDITS;
  partner_sending := false;
  undefine send_tag;
  undefine send_kind;
  send_index := 0;
  partner_receiving := false;
  undefine receive_head;
  receive_index := 0;

  rx_wire_full := false;
  undefine rx_wire;
  rx_credit_wire := 0;
  tx_wire_full := false;
  undefine tx_wire;
  tx_credit_wire := 0;

  rx_length := 0;
  rx_drop := false;
  rx_return := 0;
  rx_held := 0;
  tx_credits := CREDITS;
  tx_sending := false;
  clear_command_fifo();
  clear_response_fifo();

  clear_write();
  held_written := false;
  held_sent := false;
  held_position := 0;
end;

rule "resets stop"
  resets_enabled
==>
begin
  resets_enabled := false;
end;

-- START
startstate "both domains out of reset"
begin
  partner_credits := CREDITS;
  partner_sending := false;
  undefine send_tag;
  undefine send_kind;
  send_index := 0;
  partner_receiving := false;
  undefine receive_head;
  receive_index := 0;
  resets_enabled := true;

  rx_wire_full := false;
  undefine rx_wire;
  rx_credit_wire := 0;
  tx_wire_full := false;
  undefine tx_wire;
  tx_credit_wire := 0;

  rx_length := 0;
  rx_drop := false;
  rx_return := 0;
  rx_held := 0;
  tx_credits := CREDITS;
  tx_sending := false;
  clear_command_fifo();
  clear_response_fifo();

  core_reset := false;
  pending := false;
  undefine pending_status;
  swap_running := false;
  undefine swap_tag;
  held := false;
  undefine held_tag;
  held_written := false;
  held_sent := false;
  held_position := 0;
  clear_write();

  oldest := 0;
  outstanding := 0;
  for t: Tag do
    forget(t);
  endfor;
  swap_owed := false;
  undefine swap_owed_tag;
  completion_seen := false;
  undefine completion_seen_tag;
end;

-- PROPERTIES
invariant "rx credits conserved"
  partner_credits + rx_credit_wire + (rx_wire_full ? 1 : 0) + command_count + rx_return + rx_held = CREDITS;

invariant "tx credits conserved"
  tx_credits + (tx_wire_full ? 1 : 0) + tx_credit_wire = CREDITS;

invariant "published part of the command FIFO"
  command_published <= command_count;

liveness "link drains to idle with full credits"
  outstanding = 0 & !partner_sending & partner_credits = CREDITS & tx_credits = CREDITS;
