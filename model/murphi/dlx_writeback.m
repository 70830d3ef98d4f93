-- =============================================================================
-- dlx_writeback.m: reorder write-back pipeline, cycle by cycle
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------

const
  WINDOW       : 2;
  SEQS         : 4;
  LABELS       : 8;
  SLICES       : 2;
  WORDS        : 3;
  ROW0_WORDS   : 2;
  MAX_ATTEMPTS : 1;
  JUNK         : LABELS;

type
  seq_t   : 0..SEQS-1;
  label_t : 0..LABELS-1;
  word_t  : 0..LABELS;
  slot_t  : 0..WINDOW-1;
  slice_t : 0..SLICES-1;
  index_t : 0..WORDS-1;

  slot_state_t : enum { FREE, CLAIMED, PRESENT, POISONED };

  slot_entry_t : record
    state       : slot_state_t;
    attempts    : 0..MAX_ATTEMPTS;
    turned_away : boolean;
    nak_pending : boolean;
    owner       : slice_t;
  end;

  -- Output of one slice: the word it sends this cycle and the frame's status
  slice_entry_t : record
    busy    : boolean;
    word    : index_t;
    label   : label_t;
    failed  : boolean;
    number  : seq_t;
    tag_ok  : boolean;
    tag     : seq_t;
    claimed : boolean;
  end;

  frame_t : record
    valid  : boolean;
    label  : label_t;
    failed : boolean;
    number : seq_t;
    tag_ok : boolean;
    tag    : seq_t;
  end;

var
  -- Slot table and reorder memory
  head   : label_t;
  slots  : array [slot_t] of slot_entry_t;
  memory : array [slot_t] of array [index_t] of word_t;

  -- Slices and the frames that start in them next cycle
  slices  : array [slice_t] of slice_entry_t;
  pending : array [slice_t] of frame_t;

  -- Second row read of a release in progress
  reading       : boolean;
  reading_slot  : slot_t;
  reading_label : label_t;

  released : boolean;

  -- A stall refusal that met a claimed head and waits for its resolve
  refusal_tried : boolean;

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

function done(s : slot_t) : boolean;
begin
  return slots[s].state = PRESENT | slots[s].state = POISONED;
end;

procedure clear_slot(s : slot_t);
begin
  slots[s].state := FREE;
  slots[s].attempts := 0;
  slots[s].turned_away := false;
  slots[s].nak_pending := false;
  undefine slots[s].owner;
end;

procedure clear_slice(s : slice_t);
begin
  slices[s].busy := false;
  undefine slices[s].word;
  undefine slices[s].label;
  undefine slices[s].failed;
  undefine slices[s].number;
  undefine slices[s].tag_ok;
  undefine slices[s].tag;
  undefine slices[s].claimed;
end;

procedure clear_pending(s : slice_t);
begin
  pending[s].valid := false;
  undefine pending[s].label;
  undefine pending[s].failed;
  undefine pending[s].number;
  undefine pending[s].tag_ok;
  undefine pending[s].tag;
end;

-- A later number already received proves that t was sent
function sent_proof(t : seq_t) : boolean;
begin
  for k : 1..WINDOW-1 do
    if in_window((t + k) % SEQS)
       & (t + k + SEQS - head_seq()) % SEQS > (t + SEQS - head_seq()) % SEQS
       & done(slot_of((t + k) % SEQS)) then
      return true;
    end;
  end;
  return false;
end;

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
    if done(slot_of((head_seq() + k) % SEQS)) then
      later := true;
    end;
  end;
  return later & !done(slot_of(head_seq()));
end;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------

startstate "reset"
begin
  head := 0;
  for s : slot_t do
    clear_slot(s);
  end;
  undefine memory;
  for s : slice_t do
    clear_slice(s);
    clear_pending(s);
  end;
  reading := false;
  undefine reading_slot;
  undefine reading_label;
  released := false;
  refusal_tried := false;
end;

-- -----------------------------------------------------------------------------
-- Frames offered to idle slices
-- -----------------------------------------------------------------------------

-- A good frame carries a number of the transmitter's window, whose view of the
-- acknowledge lags by up to one release.
ruleset s : slice_t; offset : 0..WINDOW do
  rule "good frame starts in a slice"
    !slices[s].busy & !pending[s].valid
  ==>
  begin
    pending[s].valid := true;
    pending[s].label := (head + LABELS - 1 + offset) % LABELS;
    pending[s].failed := false;
    pending[s].number := pending[s].label % SEQS;
    pending[s].tag_ok := true;
    pending[s].tag := pending[s].label % SEQS;
  end;
end;

-- A failed frame's first word and tag can read as any number
ruleset s : slice_t; d : seq_t; tag_ok : boolean; t : seq_t do
  rule "failed frame starts in a slice"
    !slices[s].busy & !pending[s].valid & (tag_ok | t = 0)
  ==>
  begin
    pending[s].valid := true;
    pending[s].label := 0;
    pending[s].failed := true;
    pending[s].number := d;
    pending[s].tag_ok := tag_ok;
    pending[s].tag := t;
  end;
end;

-- -----------------------------------------------------------------------------
-- One clock cycle
-- -----------------------------------------------------------------------------

-- Order within the cycle: release is decided on the registered table, slices
-- act in order 0..SLICES-1 and see each other's claims, the stall timer sees
-- this cycle's claims, and the release frees its slot and moves head last.
ruleset expire : boolean; drain_ready : boolean do
  rule "clock"
    (!expire | stall_running())
  ==>
  var
    release   : boolean;
    port_busy : boolean;
    c         : slot_t;
    n         : seq_t;
    nak_slot  : slot_t;
    nak_valid : boolean;
    refusal   : boolean;
  begin
    released := false;
    port_busy := reading;
    refusal := expire | (refusal_tried & slots[slot_of(head_seq())].state = CLAIMED);

    -- Row reads of the release
    if reading then
      if isundefined(memory[reading_slot][WORDS-1]) then
        error "release read a word that no frame wrote";
      end;
      if memory[reading_slot][WORDS-1] != reading_label then
        error "release read another frame's word";
      end;
      for w : ROW0_WORDS..WORDS-1 do
        undefine memory[reading_slot][w];
      end;
      reading := false;
      undefine reading_slot;
      undefine reading_label;
    end;

    -- The read port carries one row a cycle, so a release waits for the last one's second row
    release := drain_ready & !port_busy & done(slot_of(head_seq()));
    if release & slots[slot_of(head_seq())].state = PRESENT then
      for w : 0..ROW0_WORDS-1 do
        if isundefined(memory[slot_of(head_seq())][w]) then
          error "release read a word that no frame wrote";
        end;
        if memory[slot_of(head_seq())][w] != head then
          error "release read another frame's word";
        end;
      end;
      reading := true;
      reading_slot := slot_of(head_seq());
      reading_label := head;
    end;

    -- NAK chosen from the registered pending bits
    nak_valid := false;
    for k : 0..WINDOW-1 do
      n := (head_seq() + k) % SEQS;
      if !nak_valid & slots[slot_of(n)].nak_pending then
        nak_slot := slot_of(n);
        nak_valid := true;
      end;
    end;
    if nak_valid then
      slots[nak_slot].nak_pending := false;
    end;

    -- Slices in order
    for s : slice_t do
      if !slices[s].busy & pending[s].valid then
        slices[s].busy := true;
        slices[s].word := 0;
        slices[s].label := pending[s].label;
        slices[s].failed := pending[s].failed;
        slices[s].number := pending[s].number;
        slices[s].tag_ok := pending[s].tag_ok;
        slices[s].tag := pending[s].tag;
        clear_pending(s);

        -- Claim at the first word
        n := slices[s].number;
        if in_window(n) & slots[slot_of(n)].state = FREE then
          slots[slot_of(n)].state := CLAIMED;
          slots[slot_of(n)].owner := s;
          slices[s].claimed := true;
        else
          slices[s].claimed := false;
          if in_window(n) & slots[slot_of(n)].state = CLAIMED then
            slots[slot_of(n)].turned_away := true;
          end;
        end;
      end;

      if slices[s].busy then
        c := slot_of(slices[s].number);

        -- Word write
        if slices[s].claimed then
          if slots[c].state != CLAIMED | slots[c].owner != s then
            error "word written to a slot that the slice does not own";
          end;
          if slices[s].failed then
            memory[c][slices[s].word] := JUNK;
          else
            memory[c][slices[s].word] := slices[s].label;
          end;
        end;

        -- Resolve at the last word
        if slices[s].word = WORDS-1 then
          if slices[s].claimed then
            if slices[s].failed then
              slots[c].state := FREE;
              undefine slots[c].owner;
              undefine memory[c];
              if slots[c].turned_away then
                slots[c].turned_away := false;
                slots[c].nak_pending := true;
              end;
            else
              slots[c].state := PRESENT;
              undefine slots[c].owner;
              slots[c].turned_away := false;
            end;
          end;
          if slices[s].failed & slices[s].tag_ok then
            count_failure(slices[s].tag);
          end;
          clear_slice(s);
        else
          slices[s].word := slices[s].word + 1;
        end;
      end;
    end;

    -- Stall timer. A refusal that finds head claimed is tried again in the
    -- next cycle while the claim stands.
    if refusal & slots[slot_of(head_seq())].state = FREE then
      count_failure(head_seq());
    end;
    refusal_tried := refusal & !release;

    -- Release frees its slot and moves head
    if release then
      for w : 0..ROW0_WORDS-1 do
        undefine memory[slot_of(head_seq())][w];
      end;
      clear_slot(slot_of(head_seq()));
      head := (head + 1) % LABELS;
      released := true;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "a claimed slot belongs to one busy slice"
  forall c : slot_t do
    slots[c].state = CLAIMED ->
      (slices[slots[c].owner].busy
       & slices[slots[c].owner].claimed
       & slot_of(slices[slots[c].owner].number) = c)
  end;

invariant "a claim in flight holds its slot"
  forall s : slice_t do
    (slices[s].busy & slices[s].claimed) ->
      (slots[slot_of(slices[s].number)].state = CLAIMED
       & slots[slot_of(slices[s].number)].owner = s)
  end;

invariant "a present slot holds its own number's words"
  forall c : slot_t do
    slots[c].state = PRESENT ->
      forall w : index_t do
        !isundefined(memory[c][w])
        & memory[c][w] != JUNK
        & memory[c][w] % WINDOW = c
        & (memory[c][w] + LABELS - head) % LABELS < WINDOW
      end
  end;

liveness "head can always advance"
  released;
