-- progress of the register set transfer under independent resets

const
  RATIO: 4;            -- gpu edges in every cfg period, at least
  GPU_RESET_LEN: 2;    -- gpu edges in reset, at least
  CFG_RESET_LEN: 2;    -- cfg edges in reset, at least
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

  gpu_edges: 0..RATIO;
  quiet: boolean;

function ack(): boolean;
begin
  return rx = RX_ACK;
end;

procedure set_rx(next: rx_state);
begin
  if (next = RX_ACK) != (rx = RX_ACK) then
    ack_sync.changed := true;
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

procedure sample(var s: sync; level: boolean; late: boolean);
begin
  s.output := s.meta;
  if !(s.changed & late) then
    s.meta := level;
  endif;
  s.changed := false;
end;

procedure reset_cfg();
begin
  regs.enable := false;
  regs.value := false;
  drive_req(false);
  dirty := true;
  in_flight := false;
end;

procedure reset_gpu();
begin
  req_last := req_sync.output;
  if req_sync.output then
    set_rx(RX_ACK);
  else
    set_rx(RX_IDLE);
  endif;
  undefine captured;
  applied.enable := false;
  applied.value := false;
  tile := T_CLOSED;
  clearing := false;
  frag_ready := false;
  settle_cfg := 0;
  settle_gpu := 0;
end;

procedure cfg_edge_end(late: boolean);
begin
  sample(ack_sync, ack(), late);
  if !gpu_reset & settle_cfg < SETTLE_CFG then
    settle_cfg := settle_cfg + 1;
  endif;
  gpu_edges := 0;
end;

procedure gpu_edge_end(late: boolean);
begin
  sample(req_sync, req, late);
  if gpu_edges < RATIO then
    gpu_edges := gpu_edges + 1;
  endif;
end;

-- cfg clock edge
ruleset write_enable: boolean; write_value: boolean; write: 0..2; late: boolean do
rule "cfg edge"
  !cfg_reset & gpu_edges = RATIO & !(quiet & write != 0)
==>
var
  acked: boolean;
  next: regset;
begin
  acked := ack_sync.output;
  next := regs;
  if write = 1 then
    next.enable := write_enable;
  elsif write = 2 then
    next.value := write_value;
  endif;

  -- transfer
  if !req & !acked then
    snapshot := regs;
    drive_req(true);
    in_flight := dirty;
    dirty := false;
  elsif req & acked then
    drive_req(false);
    in_flight := false;
  endif;

  if write != 0 then
    dirty := true;
  endif;
  regs := next;
  cfg_edge_end(late);
end;
endruleset;

ruleset late: boolean do
rule "cfg reset asserted"
  !cfg_reset & gpu_edges = RATIO & !quiet
==>
begin
  reset_cfg();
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
    if rise then
      captured := snapshot;
      if captured.enable = applied.enable & captured.value = applied.value then
        next_rx := RX_ACK;
        undefine captured;
      else
        next_rx := RX_WAIT;
      endif;
    endif;
  case RX_WAIT:
    if fall then
      next_rx := RX_IDLE;
      undefine captured;
    elsif idle & !frag_ready & settled then
      if captured.enable & !applied.enable then
        clearing := true;
        started := true;
      endif;
      applied := captured;
      undefine captured;
      next_rx := RX_ACK;
    endif;
  case RX_ACK:
    if fall then
      next_rx := RX_IDLE;
    endif;
  endswitch;

  -- tile
  if accept then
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
  regs.enable := false;
  regs.value := false;
  snapshot := regs;
  req := false;
  dirty := true;
  in_flight := false;
  cfg_reset := false;
  cfg_reset_count := 0;
  ack_sync.meta := false;
  ack_sync.output := false;
  ack_sync.changed := false;
  req_sync.meta := false;
  req_sync.output := false;
  req_sync.changed := false;
  rx := RX_IDLE;
  reset_gpu();
  settle_cfg := SETTLE_CFG;
  settle_gpu := SETTLE_GPU;
  gpu_reset := false;
  gpu_reset_count := 0;
  offer := B_NONE;
  gpu_edges := RATIO;
  quiet := false;
end;

liveness "transfer completes and tile closes once writes and resets stop"
  quiet & !cfg_reset & !gpu_reset & !dirty & !in_flight & tile = T_CLOSED & !clearing
  & applied.enable = regs.enable & applied.value = regs.value;
