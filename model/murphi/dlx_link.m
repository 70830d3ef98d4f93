-- =============================================================================
-- dlx_link.m: link messages, replay and reorder
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------

const
  WINDOW       : 2;
  SEQS         : 4;
  LABELS       : 8;
  SLICES       : 2;
  WIRE_DEPTH   : 1;
  CTRL_DEPTH   : 2;
  MAX_ATTEMPTS : 1;
  RESETS       : 1;

type
  seq_t     : 0..SEQS-1;
  label_t   : 0..LABELS-1;
  slot_t    : 0..WINDOW-1;
  slice_t   : scalarset(SLICES);
  session_t : 0..1;

  -- A frame's payload names the number it was sent as, modulo twice the
  -- sequence space, so a stale copy cannot pass for a new frame.
  payload_t : record
    label   : label_t;
    session : session_t;
  end;

  slot_state_t : enum { FREE, CLAIMED, PRESENT, POISONED };

  slot_entry_t : record
    state       : slot_state_t;
    attempts    : 0..MAX_ATTEMPTS;
    turned_away : boolean;
    nak_pending : boolean;
    owner       : slice_t;
    data        : payload_t;
  end;

  phase_t : enum { IDLE, DECODING, WRITING };

  slice_entry_t : record
    phase   : phase_t;
    data    : payload_t;
    failed  : boolean;
    claimed : boolean;
    number  : seq_t;
  end;

  message_t : enum { NAK, ACK, DOWN, UP };

  control_t : record
    kind   : message_t;
    number : seq_t;
  end;

var
  -- Transmitter
  tx_up      : boolean;
  tx_base    : label_t;
  tx_count   : 0..WINDOW;
  tx_session : session_t;

  -- Forward link, in order
  wire       : array [0..WIRE_DEPTH-1] of payload_t;
  wire_count : 0..WIRE_DEPTH;

  -- Decoder slices
  slices : array [slice_t] of slice_entry_t;

  -- Receiver
  link_enable : boolean;
  link_up     : boolean;
  head        : label_t;
  slots       : array [slot_t] of slot_entry_t;
  rx_session  : session_t;
  resets_left : 0..RESETS;

  -- Link control back to the transmitter, in order
  control       : array [0..CTRL_DEPTH-1] of control_t;
  control_count : 0..CTRL_DEPTH;

-- -----------------------------------------------------------------------------
-- Functions
-- -----------------------------------------------------------------------------

function head_seq() : seq_t;
begin
  return head % SEQS;
end;

function in_window(n : seq_t) : boolean;
begin
  return (n + SEQS - head_seq()) % SEQS < WINDOW;
end;

function slot_of(n : seq_t) : slot_t;
begin
  return n % WINDOW;
end;

procedure clear_slot(s : slot_t);
begin
  slots[s].state := FREE;
  slots[s].attempts := 0;
  slots[s].turned_away := false;
  slots[s].nak_pending := false;
  undefine slots[s].owner;
  undefine slots[s].data;
end;

procedure clear_slice(s : slice_t);
begin
  slices[s].phase := IDLE;
  undefine slices[s].data;
  undefine slices[s].failed;
  undefine slices[s].claimed;
  undefine slices[s].number;
end;

procedure wire_push(label : label_t);
begin
  assert wire_count < WIRE_DEPTH "wire overflow";
  wire[wire_count].label := label;
  wire[wire_count].session := tx_session;
  wire_count := wire_count + 1;
end;

procedure wire_pop();
begin
  for i : 0..WIRE_DEPTH-1 do
    if i + 1 < WIRE_DEPTH then
      wire[i] := wire[i + 1];
    end;
  end;
  undefine wire[WIRE_DEPTH-1];
  wire_count := wire_count - 1;
end;

procedure control_push(kind : message_t; n : seq_t);
begin
  assert control_count < CTRL_DEPTH "control overflow";
  control[control_count].kind := kind;
  if kind = NAK | kind = ACK then
    control[control_count].number := n;
  end;
  control_count := control_count + 1;
end;

procedure control_pop();
begin
  for i : 0..CTRL_DEPTH-1 do
    if i + 1 < CTRL_DEPTH then
      control[i] := control[i + 1];
    end;
  end;
  undefine control[CTRL_DEPTH-1];
  control_count := control_count - 1;
end;

-- Acknowledge is a level, so a newer value replaces one not yet seen
function ack_fits() : boolean;
begin
  return control_count < CTRL_DEPTH
       | control[control_count - 1].kind = ACK;
end;

procedure push_ack(n : seq_t);
begin
  if control_count > 0 & control[control_count - 1].kind = ACK then
    control[control_count - 1].number := n;
  else
    control_push(ACK, n);
  end;
end;

-- A copy in flight that the number entering the window could be mistaken for
function stale_copy(label : label_t) : boolean;
begin
  for i : 0..WIRE_DEPTH-1 do
    if i < wire_count & wire[i].label != label & wire[i].label % SEQS = label % SEQS then
      return true;
    end;
  end;
  for s : slice_t do
    if slices[s].phase = DECODING & slices[s].data.label != label
       & slices[s].data.label % SEQS = label % SEQS then
      return true;
    end;
  end;
  return false;
end;

-- Offset of n among the frames outstanding at the transmitter, WINDOW if none
function outstanding(n : seq_t) : 0..WINDOW;
begin
  for k : 0..WINDOW-1 do
    if k < tx_count & (tx_base + k) % SEQS = n then
      return k;
    end;
  end;
  return WINDOW;
end;

-- -----------------------------------------------------------------------------
-- Receiver rules
-- -----------------------------------------------------------------------------

-- A later number already received proves that t was sent
function sent_proof(t : seq_t) : boolean;
begin
  for k : 1..WINDOW-1 do
    if in_window((t + k) % SEQS)
       & (t + k + SEQS - head_seq()) % SEQS > (t + SEQS - head_seq()) % SEQS
       & (slots[slot_of((t + k) % SEQS)].state = PRESENT
          | slots[slot_of((t + k) % SEQS)].state = POISONED) then
      return true;
    end;
  end;
  return false;
end;

-- A tag that the sequence check miscorrected can name a number never sent, so
-- the failure after MAX_ATTEMPTS poisons only a number known to have been sent.
procedure count_failure(t : seq_t);
begin
  if in_window(t) & slots[slot_of(t)].state = FREE then
    if slots[slot_of(t)].attempts < MAX_ATTEMPTS then
      slots[slot_of(t)].attempts := slots[slot_of(t)].attempts + 1;
      slots[slot_of(t)].nak_pending := true;
    elsif sent_proof(t) then
      slots[slot_of(t)].state := POISONED;
    else
      slots[slot_of(t)].nak_pending := true;
    end;
  end;
end;

function stall_running() : boolean;
var
  later : boolean;
begin
  later := false;
  for k : 1..WINDOW-1 do
    if slots[slot_of((head_seq() + k) % SEQS)].state = PRESENT
       | slots[slot_of((head_seq() + k) % SEQS)].state = POISONED then
      later := true;
    end;
  end;
  return later
       & slots[slot_of(head_seq())].state != PRESENT
       & slots[slot_of(head_seq())].state != POISONED;
end;

function nak_waiting() : boolean;
begin
  for s : slot_t do
    if slots[s].nak_pending then
      return true;
    end;
  end;
  return false;
end;

-- Every rule depends on numbers relative to head only, so all numbers are moved
-- down by one window whenever head reaches WINDOW. Slot indices do not change,
-- and the state space shrinks by LABELS / WINDOW.
procedure rebase();
begin
  head := 0;
  tx_base := (tx_base + LABELS - WINDOW) % LABELS;
  for i : 0..WIRE_DEPTH-1 do
    if i < wire_count then
      wire[i].label := (wire[i].label + LABELS - WINDOW) % LABELS;
    end;
  end;
  for s : slice_t do
    if slices[s].phase != IDLE then
      slices[s].data.label := (slices[s].data.label + LABELS - WINDOW) % LABELS;
    end;
    if slices[s].phase = WRITING & slices[s].claimed then
      slices[s].number := (slices[s].number + SEQS - WINDOW) % SEQS;
    end;
  end;
  for c : slot_t do
    if slots[c].state = PRESENT then
      slots[c].data.label := (slots[c].data.label + LABELS - WINDOW) % LABELS;
    end;
  end;
  for i : 0..CTRL_DEPTH-1 do
    if i < control_count & (control[i].kind = NAK | control[i].kind = ACK) then
      control[i].number := (control[i].number + SEQS - WINDOW) % SEQS;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------

startstate "power on"
begin
  tx_up := false;
  tx_base := 0;
  tx_count := 0;
  tx_session := 0;
  wire_count := 0;
  undefine wire;
  for s : slice_t do
    clear_slice(s);
  end;
  link_enable := false;
  link_up := false;
  head := 0;
  for s : slot_t do
    clear_slot(s);
  end;
  rx_session := 0;
  resets_left := RESETS;
  control_count := 0;
  undefine control;
end;

-- -----------------------------------------------------------------------------
-- Transmitter
-- -----------------------------------------------------------------------------

rule "transmitter sends a new frame"
  tx_up & tx_count < WINDOW & wire_count < WIRE_DEPTH
==>
begin
  wire_push((tx_base + tx_count) % LABELS);
  tx_count := tx_count + 1;
end;

ruleset k : 0..WINDOW-1 do
  rule "transmitter replays on its time-out"
    tx_up & k < tx_count & wire_count < WIRE_DEPTH
  ==>
  begin
    wire_push((tx_base + k) % LABELS);
  end;
end;

rule "transmitter takes a control message"
  control_count > 0
  & (control[0].kind != NAK | wire_count < WIRE_DEPTH | !tx_up)
==>
var
  k : 0..WINDOW;
begin
  switch control[0].kind
  case NAK:
    if !tx_up then
      error "NAK while the link is down";
    end;
    -- A miscorrected tag can name a number not sent yet, so such a NAK is ignored
    k := outstanding(control[0].number);
    if k < WINDOW then
      wire_push((tx_base + k) % LABELS);
    end;
  case ACK:
    if !tx_up then
      error "acknowledge while the link is down";
    end;
    k := outstanding(control[0].number);
    if k = WINDOW then
      error "acknowledge of a number that is not outstanding";
    end;
    tx_base := (tx_base + k + 1) % LABELS;
    tx_count := tx_count - k - 1;
  case DOWN:
    if !tx_up then
      error "link down twice";
    end;
    tx_up := false;
    tx_count := 0;
  case UP:
    if tx_up then
      error "link up twice";
    end;
    tx_up := true;
    tx_base := 0;
    tx_count := 0;
    tx_session := (tx_session + 1) % 2;
  end;
  control_pop();
end;

-- -----------------------------------------------------------------------------
-- Link and dispatcher
-- -----------------------------------------------------------------------------

rule "link drops a frame"
  wire_count > 0
==>
begin
  wire_pop();
end;

ruleset s : slice_t do
  rule "dispatcher hands a frame to a slice"
    wire_count > 0 & link_up & slices[s].phase = IDLE
  ==>
  begin
    slices[s].phase := DECODING;
    slices[s].data := wire[0];
    wire_pop();
  end;
end;

-- -----------------------------------------------------------------------------
-- Claim at the first word
-- -----------------------------------------------------------------------------

ruleset s : slice_t; d : seq_t; fails : boolean do
  rule "slice claims by its decoded number"
    slices[s].phase = DECODING
    & (fails | d = slices[s].data.label % SEQS)
  ==>
  begin
    slices[s].failed := fails;
    slices[s].phase := WRITING;
    if in_window(d) & slots[slot_of(d)].state = FREE then
      slots[slot_of(d)].state := CLAIMED;
      slots[slot_of(d)].owner := s;
      slices[s].claimed := true;
      slices[s].number := d;
    else
      slices[s].claimed := false;
      if in_window(d) & slots[slot_of(d)].state = CLAIMED then
        slots[slot_of(d)].turned_away := true;
      end;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Resolve at the last word
-- -----------------------------------------------------------------------------

-- A failed frame's tag is either unreadable or names some number, which is the
-- right one unless the sequence check miscorrected it.
ruleset s : slice_t; tag_ok : boolean; t : seq_t do
  rule "slice resolves"
    slices[s].phase = WRITING
    & (slices[s].failed | (tag_ok & t = 0))
  ==>
  var
    c : slot_t;
  begin
    if slices[s].claimed then
      c := slot_of(slices[s].number);
      if slots[c].state != CLAIMED | slots[c].owner != s then
        error "slot changed under a claim in flight";
      end;
      if slices[s].failed then
        slots[c].state := FREE;
        undefine slots[c].owner;
        if slots[c].turned_away then
          slots[c].turned_away := false;
          slots[c].nak_pending := true;
        end;
      else
        slots[c].state := PRESENT;
        undefine slots[c].owner;
        slots[c].turned_away := false;
        slots[c].data := slices[s].data;
      end;
    end;
    if slices[s].failed & tag_ok then
      count_failure(t);
    end;
    clear_slice(s);
  end;
end;

-- -----------------------------------------------------------------------------
-- Head stall timer, NAK queue and release
-- -----------------------------------------------------------------------------

-- The timeout is longer than the round trip, which an untimed model cannot
-- show, so the timer may expire at any moment while it runs.
rule "stall timer expires"
  stall_running()
==>
begin
  if slots[slot_of(head_seq())].state = FREE then
    count_failure(head_seq());
  end;
end;

rule "NAK sent for the pending number nearest head"
  nak_waiting() & control_count < CTRL_DEPTH
==>
var
  sent : boolean;
  n    : seq_t;
begin
  sent := false;
  for k : 0..WINDOW-1 do
    n := (head_seq() + k) % SEQS;
    if !sent & slots[slot_of(n)].nak_pending then
      slots[slot_of(n)].nak_pending := false;
      control_push(NAK, n);
      sent := true;
    end;
  end;
end;

-- A frame lives in flight for less than the release of SEQS - WINDOW numbers,
-- so no copy of an older frame is left when its number comes round again.
rule "head released"
  (slots[slot_of(head_seq())].state = PRESENT | slots[slot_of(head_seq())].state = POISONED)
  & ack_fits()
  & !stale_copy((head + WINDOW) % LABELS)
==>
begin
  if slots[slot_of(head_seq())].state = PRESENT then
    if slots[slot_of(head_seq())].data.label != head
       | slots[slot_of(head_seq())].data.session != rx_session then
      error "released frame carries the data of another number";
    end;
  end;
  clear_slot(slot_of(head_seq()));
  push_ack(head_seq());
  head := (head + 1) % LABELS;
  if head = WINDOW then
    rebase();
  end;
end;

-- -----------------------------------------------------------------------------
-- Core reset and link restart
-- -----------------------------------------------------------------------------

rule "core reset"
  resets_left > 0 & (!link_up | control_count < CTRL_DEPTH)
==>
begin
  resets_left := resets_left - 1;
  for s : slice_t do
    clear_slice(s);
  end;
  for s : slot_t do
    clear_slot(s);
  end;
  head := 0;
  link_enable := false;
  if link_up then
    link_up := false;
    control_push(DOWN, 0);
  end;
end;

rule "firmware sets LINK_EN"
  !link_enable
==>
begin
  link_enable := true;
end;

-- The quiet time is longer than the round trip: the transmitter has seen the
-- link go down and nothing sent before that is still on the wire.
rule "quiet time ends"
  link_enable & !link_up & !tx_up & wire_count = 0 & control_count < CTRL_DEPTH
  & !exists i : 0..CTRL_DEPTH-1 do i < control_count & control[i].kind = DOWN end
==>
begin
  link_up := true;
  rx_session := (rx_session + 1) % 2;
  control_push(UP, 0);
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "a claimed slot belongs to one slice in flight"
  forall c : slot_t do
    slots[c].state = CLAIMED ->
      (slices[slots[c].owner].phase = WRITING
       & slices[slots[c].owner].claimed
       & slot_of(slices[slots[c].owner].number) = c)
  end;

invariant "a claim in flight holds its slot"
  forall s : slice_t do
    (slices[s].phase = WRITING & slices[s].claimed) ->
      (slots[slot_of(slices[s].number)].state = CLAIMED
       & slots[slot_of(slices[s].number)].owner = s)
  end;

invariant "a present slot holds a number of the window"
  forall c : slot_t do
    slots[c].state = PRESENT ->
      (in_window(slots[c].data.label % SEQS)
       & slot_of(slots[c].data.label % SEQS) = c
       & (slots[c].data.label + LABELS - head) % LABELS < WINDOW)
  end;

liveness "head can always be released while frames are outstanding"
  tx_up
  & (tx_count = 0
     | slots[slot_of(head_seq())].state = PRESENT
     | slots[slot_of(head_seq())].state = POISONED);
