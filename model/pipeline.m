-- write pipeline C0 to C7, one rule per gpu_clk edge

const
  SLOTS: 2;
  BANKS: 2;
  WORDS: 2;
  MAX_PIECES: 2;
  SKID: 2;
  TILE_BEATS: 3;
  PIXELS: 4;

type
  slot_index: 0..SLOTS-1;
  bank_index: 0..BANKS-1;
  word_index: 0..WORDS-1;
  half_index: 0..1;
  piece_count: 1..MAX_PIECES;
  skid_index: 0..SKID-1;
  skid_count: 0..SKID;
  tag: 0..1;
  -- slot choice: 0 empty, 1..4 a pixel with value 0, 5..8 the marked write
  slot_choice: 0..2*PIXELS;
  -- beat choice: 0 none, then pieces and store flag
  beat_choice: 0..4;

  beat: record
    valid: boolean;
    number: tag;
    pieces: piece_count;
    store: boolean;
    stale: boolean;
  end;

  slot: record
    valid: boolean;
    bank: bank_index;
    word: word_index;
    half: half_index;
    value: boolean;
  end;

  piece: record
    valid: boolean;
    filled: boolean;
    slots: array [slot_index] of slot;
    store: boolean;
    last: boolean;
    pieces: piece_count;
    stale: boolean;
  end;

  -- C5 and C6 carry the bank writes to memory, whose data is applied as C5 is loaded
  write_stage: record
    valid: boolean;
    writes: boolean;
    store: boolean;
    stale: boolean;
  end;

  pixel_array: array [bank_index] of array [word_index] of array [half_index] of boolean;

var
  -- fragment port
  frag_ready: boolean;
  hold: 0..MAX_PIECES-1;
  offer: beat;

  -- C0 with its skid
  skid: array [skid_index] of beat;
  skid_used: skid_count;
  c0: beat;

  -- C1, C2 and the beat being split in C2
  c1: beat;
  c2: piece;
  c2_beat: beat;
  c2_left: 0..MAX_PIECES-1;

  -- C3, C4 with the done mask
  c3: piece;
  c4: piece;
  done: array [slot_index] of boolean;

  -- C5, C6 and the tile memory
  c5: write_stage;
  c6: write_stage;
  memory: pixel_array;

  -- tile and store
  store_waiting: boolean;
  draining: boolean;

  -- checking state
  expected: pixel_array;
  marked: boolean;
  open_beats: 0..TILE_BEATS-1;
  accepted: tag;
  entered: tag;
  conflict_seen: boolean;

procedure clear_beat(var b: beat);
begin
  undefine b;
  b.valid := false;
end;

procedure clear_piece(var p: piece);
begin
  undefine p;
  p.valid := false;
end;

procedure clear_write_stage(var w: write_stage);
begin
  undefine w;
  w.valid := false;
  w.writes := false;
  w.store := false;
end;

procedure clear_pixels(var m: pixel_array);
begin
  for b: bank_index do
    for w: word_index do
      for h: half_index do
        m[b][w][h] := false;
      endfor;
    endfor;
  endfor;
end;

function stalled(): boolean;
begin
  for s: slot_index do
    for t: slot_index do
      if s < t & c4.valid & c4.slots[s].valid & c4.slots[t].valid & !done[s] & !done[t]
         & c4.slots[s].bank = c4.slots[t].bank & c4.slots[s].word != c4.slots[t].word then
        return true;
      endif;
    endfor;
  endfor;
  return false;
end;

function stage_busy(w: write_stage): boolean;
begin
  return w.valid | w.writes;
end;

function pipeline_empty(): boolean;
begin
  return skid_used = 0 & !c0.valid & !c1.valid & !c2.valid & c2_left = 0
         & !c3.valid & !c4.valid & !stage_busy(c5) & !stage_busy(c6);
end;

-- a piece takes its metadata in C2
procedure form_piece(var p: piece; b: beat; last: boolean);
begin
  undefine p;
  p.valid := true;
  p.filled := false;
  p.last := last;
  p.store := b.store & last;
  p.pieces := b.pieces;
  p.stale := b.stale;
end;

-- slot pixels are chosen as the piece enters C4, in program order, since C2 and C3 only carry them
procedure fill_slots(var p: piece; s0: slot_choice; s1: slot_choice);
var
  c: slot_choice;
  code: 0..PIXELS-1;
begin
  p.filled := true;
  for s: slot_index do
    if s = 0 then c := s0; else c := s1; endif;
    if c = 0 then
      undefine p.slots[s];
      p.slots[s].valid := false;
    else
      -- bank 0 has two words of one pixel, bank 1 one word of two pixels
      code := (c - 1) % PIXELS;
      p.slots[s].valid := true;
      if code < 2 then
        p.slots[s].bank := 0;
        p.slots[s].word := code;
        p.slots[s].half := 0;
      else
        p.slots[s].bank := 1;
        p.slots[s].word := 0;
        p.slots[s].half := code - 2;
      endif;
      p.slots[s].value := c > PIXELS;
      if c > PIXELS then
        marked := true;
      endif;
      expected[p.slots[s].bank][p.slots[s].word][p.slots[s].half] := c > PIXELS;
    endif;
  endfor;
end;

-- work from before a reset is marked so that a write of it after the reset is caught
procedure mark_stale();
begin
  for i: skid_index do
    if skid[i].valid then skid[i].stale := true; endif;
  endfor;
  if c0.valid then c0.stale := true; endif;
  if c1.valid then c1.stale := true; endif;
  if c2_beat.valid then c2_beat.stale := true; endif;
  if c2.valid then c2.stale := true; endif;
  if c3.valid then c3.stale := true; endif;
  if c4.valid then c4.stale := true; endif;
  if stage_busy(c5) then c5.stale := true; endif;
end;

procedure reset_pipeline();
begin
  frag_ready := false;
  hold := 0;
  for i: skid_index do
    clear_beat(skid[i]);
  endfor;
  skid_used := 0;
  clear_beat(c0);
  clear_beat(c1);
  clear_piece(c2);
  clear_beat(c2_beat);
  c2_left := 0;
  clear_piece(c3);
  clear_piece(c4);
  for s: slot_index do
    done[s] := false;
  endfor;
  clear_write_stage(c5);
  clear_write_stage(c6);
  store_waiting := false;
  draining := false;
  open_beats := 0;
  accepted := 0;
  entered := 0;
  conflict_seen := false;
end;

ruleset s0: slot_choice; s1: slot_choice do
rule "slots of the piece entering C4"
  c3.valid & !c3.filled & !stalled()
  & (s0 <= PIXELS | !marked) & (s1 <= PIXELS | !marked) & !(s0 > PIXELS & s1 > PIXELS)
==>
begin
  fill_slots(c3, s0, s1);
end;
endruleset;

-- a tile has at most TILE_BEATS beats, the last one a store beat
function next_open_beats(): 0..TILE_BEATS-1;
begin
  if !(frag_ready & offer.valid) then
    return open_beats;
  elsif offer.store then
    return 0;
  endif;
  return open_beats + 1;
end;

ruleset next_offer: beat_choice; drain_end: boolean do
rule "gpu edge"
  !(c3.valid & !c3.filled & !stalled())
  & (draining | !drain_end)
  & (frag_ready | !offer.valid | next_offer = 0)
  & (next_offer = 0 | next_offer > 2 | next_open_beats() < TILE_BEATS - 1)
==>
var
  pending: array [slot_index] of boolean;
  before: array [slot_index] of boolean;
  wins: array [slot_index] of boolean;
  stall: boolean;
  oldest: slot_index;
  found: boolean;
  next_c5: write_stage;
  accept: boolean;
  in_take: boolean;
  c0_taken: boolean;
  from_skid: boolean;
  incoming: beat;
  next_c2: piece;
  next_c2_beat: beat;
  next_c2_left: 0..MAX_PIECES-1;
  next_c1: beat;
  next_c0: beat;
  start_drain: boolean;
begin
  -- C4: winner per bank is the oldest pending slot's word
  for s: slot_index do
    pending[s] := c4.valid & c4.slots[s].valid & !done[s];
    wins[s] := false;
  endfor;
  clear_write_stage(next_c5);
  for b: bank_index do
    found := false;
    for s: slot_index do
      if !found & pending[s] & c4.slots[s].bank = b then
        found := true;
        oldest := s;
      endif;
    endfor;
    if found then
      next_c5.writes := true;
      -- the younger slot overwrites within the joined word
      for s: slot_index do
        if pending[s] & c4.slots[s].bank = b & c4.slots[s].word = c4.slots[oldest].word then
          wins[s] := true;
          memory[b][c4.slots[s].word][c4.slots[s].half] := c4.slots[s].value;
        endif;
      endfor;
    endif;
  endfor;
  stall := false;
  for s: slot_index do
    if pending[s] & !wins[s] then
      stall := true;
    endif;
  endfor;
  if stall then
    found := false;
    for s: slot_index do
      if wins[s] then found := true; endif;
    endfor;
    assert found "stall without a winner";
  endif;
  assert stall = stalled() "stall function disagrees";
  if c4.valid then
    next_c5.stale := c4.stale;
  endif;
  if c4.valid & !stall then
    next_c5.valid := true;
    next_c5.store := c4.store;
  endif;

  -- fragment handshake
  accept := frag_ready & offer.valid;
  if accept then
    assert !store_waiting & !draining "beat accepted while the tile drains";
    incoming := offer;
    incoming.number := accepted;
    incoming.stale := false;
    accepted := (accepted + 1) % 2;
  else
    clear_beat(incoming);
  endif;

  -- C2 splits a beat into pieces and takes the next beat from C1 after its last piece
  next_c2 := c2;
  next_c2_beat := c2_beat;
  next_c2_left := c2_left;
  in_take := false;
  if !stall then
    if c2_left > 0 then
      form_piece(next_c2, c2_beat, c2_left = 1);
      next_c2_left := c2_left - 1;
    elsif c1.valid then
      in_take := true;
      assert c1.number = entered "beat lost, repeated or reordered before C2";
      entered := (entered + 1) % 2;
      next_c2_beat := c1;
      next_c2_left := c1.pieces - 1;
      form_piece(next_c2, c1, c1.pieces = 1);
    else
      clear_piece(next_c2);
    endif;
    if next_c2_left = 0 then
      clear_beat(next_c2_beat);
    endif;
  endif;

  -- C1 and C0 obey the stall, the skid is written on the handshake
  next_c1 := c1;
  next_c0 := c0;
  c0_taken := false;
  from_skid := false;
  if !stall then
    if !c1.valid | in_take then
      next_c1 := c0;
      c0_taken := c0.valid;
    endif;
    if !c0.valid | c0_taken then
      if skid_used > 0 then
        next_c0 := skid[0];
        from_skid := true;
      elsif accept then
        next_c0 := incoming;
        clear_beat(incoming);
      else
        clear_beat(next_c0);
      endif;
    endif;
  endif;
  if from_skid then
    skid[0] := skid[1];
    clear_beat(skid[1]);
    skid_used := skid_used - 1;
  endif;
  -- without conflicts every beat moves on each edge, so piece i lands 7 + i edges after acceptance
  if !conflict_seen & !stall then
    assert !incoming.valid "conflict-free beat waits in the skid";
    assert !(c1.valid & !in_take) "conflict-free beat waits in C1";
  endif;
  if incoming.valid then
    assert skid_used < SKID "skid overflow";
    skid[skid_used] := incoming;
    skid_used := skid_used + 1;
  endif;
  if accept & offer.store then
    store_waiting := true;
  endif;
  open_beats := next_open_beats();

  -- memory write edge
  start_drain := false;
  if c6.writes then
    assert !c6.stale "write from before the reset reaches memory";
  endif;
  if c6.valid & c6.store then
    start_drain := true;
  endif;

  -- stage registers move together
  if c4.valid & stall then
    before := done;
    for s: slot_index do
      done[s] := done[s] | wins[s];
    endfor;
    assert done != before "stall edge retires no slot";
  else
    for s: slot_index do
      done[s] := false;
    endfor;
    c4 := c3;
    c3 := c2;
  endif;
  if !stall then
    c2 := next_c2;
    c2_beat := next_c2_beat;
    c2_left := next_c2_left;
    c1 := next_c1;
    c0 := next_c0;
  endif;
  c6 := c5;
  c5 := next_c5;

  -- drain starts as the marker leaves C6
  if start_drain then
    assert store_waiting "store marker without a store beat";
    assert pipeline_empty() "work behind the store marker";
    for b: bank_index do
      for w: word_index do
        for h: half_index do
          assert memory[b][w][h] = expected[b][w][h] "pixel is not its last write in program order";
        endfor;
      endfor;
    endfor;
    store_waiting := false;
    draining := true;
  elsif draining & drain_end then
    clear_pixels(memory);
    clear_pixels(expected);
    draining := false;
  endif;

  -- bound holds from an empty pipeline without conflicts
  if stall then
    conflict_seen := true;
  elsif pipeline_empty() then
    conflict_seen := false;
  endif;

  -- registered frag_ready counts the beat taken at this edge
  if accept then
    hold := offer.pieces - 1;
  elsif hold > 0 then
    hold := hold - 1;
  endif;
  frag_ready := !stall & hold = 0 & !store_waiting & !draining;

  -- the source holds a beat until it is taken
  if accept | !offer.valid then
    if next_offer = 0 then
      clear_beat(offer);
    else
      offer.valid := true;
      offer.pieces := (next_offer - 1) % 2 + 1;
      offer.store := next_offer > 2;
      undefine offer.number;
      undefine offer.stale;
    endif;
  endif;
end;
endruleset;

-- synchronous reset, the stage clock gates are enabled while it is asserted
rule "gpu reset"
  true
==>
begin
  mark_stale();
  reset_pipeline();
  clear_pixels(memory);
  clear_pixels(expected);
end;

startstate
begin
  clear_beat(offer);
  reset_pipeline();
  clear_pixels(memory);
  clear_pixels(expected);
  marked := false;
end;

invariant "frag_ready is low from a store beat until the drain ends"
  frag_ready -> !store_waiting & !draining;
