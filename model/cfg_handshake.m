-- register set transfer from cpr_regs (cfg_clk) to cpr_cfg_rx (gpu_clk)

const
  RATIO: 4;            -- gpu edges in every cfg period, at least
  GPU_RESET_LEN: 2;    -- gpu edges in reset, at least
  CFG_RESET_LEN: 2;    -- cfg edges in reset, at least
  FOLLOW: 1;           -- 1: in gpu reset the edge detector and ack follow the synchronized req
  SETTLE_CFG: 4;       -- no set applied after the gpu reset before this many cfg edges
  SETTLE_GPU: 3;       -- and this many gpu edges after the last of them

type
  rx_state: enum { RX_IDLE, RX_WAIT, RX_ACK };
  tile_state: enum { T_CLOSED, T_OPEN, T_DRAIN };
  beat_kind: enum { B_NONE, B_QUAD, B_STORE };
  regset: record
    enable: boolean;
    value: boolean;
  end;
  sync: record
    meta: boolean;
    output: boolean;
    changed: boolean;
  end;

var
  -- cfg domain
  regs: regset;
  snapshot: regset;
  req: boolean;
  dirty: boolean;
  in_flight: boolean;
  cfg_pin: boolean;
  cfg_pin_edges: 0..3;
  cfg_reset: boolean;
  cfg_reset_count: 0..CFG_RESET_LEN;
  ack_sync: sync;

  -- gpu domain
  req_sync: sync;
  req_last: boolean;
  rx: rx_state;
  captured: regset;
  applied: regset;
  tile: tile_state;
  clearing: boolean;
  frag_ready: boolean;
  gpu_reset: boolean;
  gpu_reset_count: 0..GPU_RESET_LEN;
  settle_cfg: 0..SETTLE_CFG;
  settle_gpu: 0..SETTLE_GPU;

  -- fragment source
  offer: beat_kind;

  -- checking state
  held: array [boolean] of array [boolean] of boolean;
  snapshot_changed: boolean;
  snapshot_stale: boolean;
  captured_stale: boolean;
  both: boolean;
  gpu_edges: 0..RATIO;
  reset_since_apply: boolean;
  rise_live: boolean;
  ack_since_load: boolean;
  quiet: boolean;

function ack(): boolean;
begin
  return rx = RX_ACK;
end;

procedure set_rx(next: rx_state);
begin
  if (next = RX_ACK) != (rx = RX_ACK) then
    ack_sync.changed := true;
    if next = RX_ACK then
      ack_since_load := true;
    endif;
  endif;
  rx := next;
end;

procedure drive_req(level: boolean);
begin
  if req != level then
    req := level;
    req_sync.changed := true;
  endif;
end;

-- two flops: a level that changed since the last edge reaches the output after two or three edges
procedure sample(var s: sync; level: boolean; late: boolean);
begin
  s.output := s.meta;
  if !(s.changed & late) then
    s.meta := level;
  endif;
  s.changed := false;
end;

procedure load_snapshot(r: regset);
begin
  if snapshot.enable != r.enable | snapshot.value != r.value then
    snapshot_changed := true;
  endif;
  snapshot := r;
end;

procedure note_held();
begin
  held[regs.enable][regs.value] := true;
end;

procedure reset_cfg();
begin
  regs.enable := false;
  regs.value := false;
  note_held();
  drive_req(false);
  dirty := true;
  in_flight := false;
end;

procedure reset_gpu();
begin
  if FOLLOW = 1 then
    req_last := req_sync.output;
    if req_sync.output then
      set_rx(RX_ACK);
    else
      set_rx(RX_IDLE);
    endif;
  else
    req_last := false;
    set_rx(RX_IDLE);
  endif;
  undefine captured;
  captured_stale := false;
  applied.enable := false;
  applied.value := false;
  tile := T_CLOSED;
  clearing := false;
  frag_ready := false;
  settle_cfg := 0;
  settle_gpu := 0;
  reset_since_apply := true;
  rise_live := false;
  if cfg_pin | cfg_reset then
    both := true;
  endif;
end;

-- work of every cfg edge after the domain's own
procedure cfg_edge_end(late: boolean);
begin
  sample(ack_sync, ack(), late);
  if !gpu_reset & settle_cfg < SETTLE_CFG then
    settle_cfg := settle_cfg + 1;
  endif;
  gpu_edges := 0;
end;

-- work of every gpu edge after the domain's own
procedure gpu_edge_end(late: boolean);
begin
  sample(req_sync, req, late);
  snapshot_changed := false;
  if gpu_edges < RATIO then
    gpu_edges := gpu_edges + 1;
  endif;
end;

-- cfg clock edge, also the edges between the fall of the pin and the core reset
ruleset write_enable: boolean; write_value: boolean; write: 0..2; late: boolean do
rule "cfg edge"
  !cfg_reset & gpu_edges = RATIO & !(quiet & write != 0) & !(cfg_pin & cfg_pin_edges = 3)
==>
var
  acked: boolean;
  requested: boolean;
  next: regset;
begin
  acked := ack_sync.output;
  requested := req;
  next := regs;
  if write = 1 then
    next.enable := write_enable;
  elsif write = 2 then
    next.value := write_value;
  endif;

  -- transfer
  if !req & !acked then
    load_snapshot(regs);
    snapshot_stale := cfg_pin;
    drive_req(true);
    in_flight := dirty;
    dirty := false;
    ack_since_load := false;
    rise_live := false;
  elsif req & acked then
    assert ack_since_load "ack taken for an earlier request";
    drive_req(false);
    in_flight := false;
    if rise_live then
      reset_since_apply := false;
    endif;
  endif;

  if write != 0 then
    dirty := true;
  endif;
  regs := next;
  note_held();
  if cfg_pin then
    cfg_pin_edges := cfg_pin_edges + 1;
  endif;

  cfg_edge_end(late);
  if !acked & ack_sync.output then
    assert requested "ack rises with no request";
  endif;
end;
endruleset;

-- the core reset follows the pin after two or three edges
rule "cfg pin falls"
  !cfg_pin & !cfg_reset & !quiet
==>
begin
  cfg_pin := true;
  cfg_pin_edges := 0;
  snapshot_stale := true;
  both := gpu_reset;
end;

ruleset late: boolean do
rule "cfg reset asserted"
  cfg_pin & cfg_pin_edges >= 2 & gpu_edges = RATIO
==>
begin
  reset_cfg();
  cfg_pin := false;
  cfg_reset := true;
  cfg_reset_count := 0;
  cfg_edge_end(late);
end;
endruleset;

ruleset late: boolean; release: boolean do
rule "cfg edge in reset"
  cfg_reset & gpu_edges = RATIO & (!release | cfg_reset_count = CFG_RESET_LEN)
==>
begin
  reset_cfg();
  if cfg_reset_count < CFG_RESET_LEN then
    cfg_reset_count := cfg_reset_count + 1;
  endif;
  if release then
    cfg_reset := false;
  endif;
  cfg_edge_end(late);
end;
endruleset;

-- gpu clock edge
ruleset late: boolean; source: beat_kind; drain_end: boolean; clear_end: boolean do
rule "gpu edge"
  !gpu_reset
==>
var
  seen: boolean;
  rise: boolean;
  fall: boolean;
  accept: boolean;
  idle: boolean;
  started: boolean;
  settled: boolean;
  next_rx: rx_state;
begin
  seen := req_sync.output;
  rise := seen & !req_last;
  fall := !seen & req_last;
  accept := frag_ready & offer != B_NONE;
  idle := tile = T_CLOSED & !clearing;
  settled := settle_cfg = SETTLE_CFG & settle_gpu = SETTLE_GPU;
  next_rx := rx;
  started := false;

  -- receiver
  switch rx
  case RX_IDLE:
    assert !fall "req falls with nothing captured";
    if rise then
      assert !snapshot_changed "snapshot captured while it changes";
      rise_live := true;
      captured := snapshot;
      captured_stale := snapshot_stale;
      if captured.enable = applied.enable & captured.value = applied.value then
        next_rx := RX_ACK;
        undefine captured;
      else
        next_rx := RX_WAIT;
      endif;
    endif;
  case RX_WAIT:
    assert !rise "req rises while a set waits";
    if fall then
      next_rx := RX_IDLE;
      undefine captured;
    elsif idle & !frag_ready & settled then
      assert !accept "set applied in an accepting cycle";
      assert held[captured.enable][captured.value] "applied set never held by the registers";
      assert !(captured_stale & both) "set from before a reset of both applied after it";
      if captured.enable & !applied.enable then
        clearing := true;
        started := true;
      endif;
      applied := captured;
      undefine captured;
      next_rx := RX_ACK;
    endif;
  case RX_ACK:
    assert !rise "req rises while ack is high";
    if fall then
      next_rx := RX_IDLE;
    endif;
  endswitch;

  -- tile
  if accept then
    assert applied.enable "beat accepted while disabled";
    if offer = B_STORE then
      tile := T_DRAIN;
    else
      tile := T_OPEN;
    endif;
    offer := B_NONE;
  elsif tile = T_DRAIN & drain_end then
    tile := T_CLOSED;
  endif;
  if clearing & clear_end & !started then
    clearing := false;
  endif;

  -- fragment source holds a beat until accepted
  if offer = B_NONE & !accept then
    offer := source;
  endif;

  set_rx(next_rx);
  req_last := seen;
  frag_ready := applied.enable & !clearing & tile != T_DRAIN
                & !(rx = RX_WAIT & tile = T_CLOSED);
  if settle_cfg = SETTLE_CFG & settle_gpu < SETTLE_GPU then
    settle_gpu := settle_gpu + 1;
  endif;

  gpu_edge_end(late);
end;
endruleset;

ruleset late: boolean do
rule "gpu reset asserted"
  !gpu_reset & !quiet
==>
begin
  reset_gpu();
  gpu_reset := true;
  gpu_reset_count := 0;
  gpu_edge_end(late);
end;
endruleset;

ruleset late: boolean; release: boolean; source: beat_kind do
rule "gpu edge in reset"
  gpu_reset & (!release | gpu_reset_count = GPU_RESET_LEN)
==>
begin
  reset_gpu();
  if gpu_reset_count < GPU_RESET_LEN then
    gpu_reset_count := gpu_reset_count + 1;
  endif;
  if release then
    gpu_reset := false;
  endif;
  if offer = B_NONE then
    offer := source;
  endif;
  gpu_edge_end(late);
end;
endruleset;

rule "writes and resets stop"
  !quiet
==>
begin
  quiet := true;
end;

startstate
begin
  for e: boolean do
    for v: boolean do
      held[e][v] := false;
    endfor;
  endfor;
  regs.enable := false;
  regs.value := false;
  note_held();
  snapshot := regs;
  req := false;
  dirty := true;
  in_flight := false;
  cfg_pin := false;
  cfg_pin_edges := 0;
  cfg_reset := false;
  cfg_reset_count := 0;
  ack_sync.meta := false;
  ack_sync.output := false;
  ack_sync.changed := false;
  req_sync.meta := false;
  req_sync.output := false;
  req_sync.changed := false;
  rx := RX_IDLE;
  both := false;
  reset_gpu();
  settle_cfg := SETTLE_CFG;
  settle_gpu := SETTLE_GPU;
  gpu_reset := false;
  gpu_reset_count := 0;
  offer := B_NONE;
  snapshot_changed := false;
  snapshot_stale := false;
  ack_since_load := false;
  gpu_edges := RATIO;
  quiet := false;
end;

invariant "applied set was held by the registers"
  held[applied.enable][applied.value];

invariant "pending clear means applied, unless the gpu was reset since the last transfer it saw"
  (dirty | in_flight | reset_since_apply | cfg_reset)
  | (applied.enable = regs.enable & applied.value = regs.value);

invariant "open tile is enabled"
  tile = T_OPEN -> applied.enable;

invariant "captured set only while waiting"
  (rx = RX_WAIT) = !isundefined(captured.enable);

