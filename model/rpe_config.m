-- configuration commit and counter copy between hclk and clk, with either reset at any point
-- left out: AHB bus timing and error responses, STATUS, the datapath strobes (one apply step), engine_ready, BIST, values beyond two sets and one arm bit, two counters in place of five

-- make model expects a counterexample with any of these turned off
const
  STALE_REQUEST_DROPS_ARM : true;
  CORE_RESET_SETTLES : true;
  HOLD_OFF_AFTER_HRESETN : true;
  RESEND_WHILE_UNCONFIGURED : true;
  COUNT_ACK_FOLLOWS_TOGGLE_IN_RESET : true;
  SNAPSHOT_KEPT_IN_RESET : true;

type
  value_t : 0..1;
  field_t : 0..1;

  config_t : record
    value : value_t;
    arm : boolean;
  end;

  transfer_t : enum { T_IDLE, T_REQUEST, T_RELEASE };
  phase_t : enum { C_IDLE, C_APPLY, C_ACK };

  -- where the one parity arm of a run is
  arm_t : enum { A_NONE, A_SHADOW, A_COMMITTED, A_SENT, A_CORE, A_APPLIED, A_CANCELLED, A_DROPPED };

var
  -- hclk side
  shadow : config_t;
  committed : config_t;
  pending : boolean;
  transfer_register : config_t;
  transfer : transfer_t;
  hold_off : boolean;
  ack_seen : boolean;
  reset_seen : boolean;
  unconfigured_seen : boolean;
  count_ack : boolean;
  toggle_seen : boolean;
  count_copy : array [field_t] of value_t;
  loading : boolean;

  -- clk side
  core_reset : boolean;
  reset_sampled : boolean;
  request_seen : boolean;
  phase : phase_t;
  core : config_t;
  unconfigured : boolean;
  count_value : value_t;
  snapshot : array [field_t] of value_t;
  toggle : boolean;
  count_ack_seen : boolean;

  -- checker state
  arm : arm_t;
  loaded : boolean;
  racing : boolean;
  acceptable : array [value_t] of boolean;

function request() : boolean;
begin
  return transfer = T_REQUEST;
end;

function acknowledge() : boolean;
begin
  return phase = C_ACK;
end;

-- the state that a long enough reset leaves behind: hclk has seen the reset and reacted,
-- and every synchronizer has caught up
function core_reset_settled() : boolean;
begin
  return reset_seen
         & request_seen = request()
         & !ack_seen
         & unconfigured_seen
         & toggle_seen = toggle
         & count_ack = toggle_seen
         & count_ack_seen = count_ack
         & !loading;
end;

function hclk_idle() : boolean;
begin
  return transfer = T_IDLE & !pending & !(RESEND_WHILE_UNCONFIGURED & unconfigured_seen)
         & !hold_off & !reset_seen & !core_reset
         & phase = C_IDLE & !request_seen & !ack_seen & unconfigured_seen = unconfigured;
end;

procedure only_acceptable(value : value_t);
begin
  for v : value_t do
    acceptable[v] := (v = value);
  endfor;
end;

procedure cancel_committed_arm();
begin
  if committed.arm & arm = A_COMMITTED then
    arm := A_CANCELLED;
  endif;
  committed.arm := false;
end;

-- the core loads the whole transfer register in one cycle
procedure capture(keep_arm : boolean);
begin
  if !loaded then
    error "the core took a transfer register that no transfer loaded";
  endif;
  if racing then
    error "the core took the transfer register while it changed";
  endif;
  core.value := transfer_register.value;
  core.arm := transfer_register.arm & keep_arm;
  if core.arm then
    if arm = A_SENT then
      arm := A_CORE;
    endif;
  endif;
  phase := C_APPLY;
  unconfigured := false;
end;

-- registers without reset power up with any value
ruleset value : value_t; armed : boolean; first : value_t; second : value_t do
  startstate "power on"
  begin
    transfer_register.value := value;
    transfer_register.arm := armed;
    snapshot[0] := first;
    snapshot[1] := second;

    shadow.value := 0;
    shadow.arm := false;
    committed := shadow;
    transfer := T_IDLE;
    hold_off := false;
    ack_seen := false;
    reset_seen := true;
    unconfigured_seen := true;
    pending := !RESEND_WHILE_UNCONFIGURED & reset_seen;
    count_ack := false;
    toggle_seen := false;
    count_copy[0] := 0;
    count_copy[1] := 0;
    loading := false;

    core_reset := true;
    reset_sampled := true;
    request_seen := false;
    phase := C_IDLE;
    core.value := 0;
    core.arm := false;
    unconfigured := true;
    count_value := 0;
    toggle := false;
    count_ack_seen := false;

    arm := A_NONE;
    loaded := false;
    racing := false;
    only_acceptable(0);
  end;
endruleset;

-- software
ruleset value : value_t do
  rule "write shadow"
    !loading & shadow.value != value
  ==>
  begin
    shadow.value := value;
  end;
endruleset;

rule "write parity arm"
  !loading & arm = A_NONE
==>
begin
  shadow.arm := true;
  arm := A_SHADOW;
end;

rule "commit"
  !loading
==>
begin
  if committed.arm & !shadow.arm & arm = A_COMMITTED then
    arm := A_DROPPED;
  endif;
  if shadow.arm & arm = A_SHADOW then
    arm := A_COMMITTED;
  endif;
  committed := shadow;
  shadow.arm := false;
  pending := true;
  only_acceptable(committed.value);
  if reset_seen then
    cancel_committed_arm();
  endif;
end;

-- hclk transfer control
rule "transfer starts"
  !loading & transfer = T_IDLE & !hold_off & !ack_seen & !reset_seen
  & (pending | (RESEND_WHILE_UNCONFIGURED & unconfigured_seen))
==>
begin
  if request_seen & phase = C_IDLE then
    racing := true;
  endif;
  if committed.arm & arm = A_COMMITTED then
    arm := A_SENT;
  endif;
  transfer_register := committed;
  committed.arm := false;
  loaded := true;
  pending := false;
  transfer := T_REQUEST;
end;

rule "request released"
  !loading & transfer = T_REQUEST & ack_seen
==>
begin
  transfer := T_RELEASE;
end;

rule "transfer done"
  !loading & transfer = T_RELEASE & !ack_seen
==>
begin
  transfer := T_IDLE;
end;

-- the wait after hresetn lets a handshake that the reset cut short run out and every
-- synchronizer catch up, so that the status it leaves behind is current
rule "hold-off ends"
  !loading & hold_off & !request_seen & phase != C_APPLY & ack_seen = acknowledge()
  & unconfigured_seen = unconfigured & reset_seen = core_reset
==>
begin
  hold_off := false;
end;

rule "hresetn"
  true
==>
begin
  cover "hresetn cuts a transfer" transfer = T_REQUEST;
  cover "hresetn cuts a counter load" loading;
  if arm = A_SHADOW | arm = A_COMMITTED then
    arm := A_DROPPED;
  endif;
  acceptable[core.value] := true;
  if transfer != T_IDLE | phase != C_IDLE | request_seen then
    acceptable[transfer_register.value] := true;
  endif;
  if unconfigured | core_reset then
    acceptable[0] := true;
  endif;

  shadow.value := 0;
  shadow.arm := false;
  committed := shadow;
  pending := !RESEND_WHILE_UNCONFIGURED & reset_seen;
  transfer := T_IDLE;
  hold_off := HOLD_OFF_AFTER_HRESETN;
  if COUNT_ACK_FOLLOWS_TOGGLE_IN_RESET then
    count_ack := toggle_seen;
  else
    count_ack := false;
  endif;
  count_copy[0] := 0;
  count_copy[1] := 0;
  loading := false;
end;

-- hclk counter copy, one edge split in two so that a change of the snapshot between the
-- two halves shows as a mix
rule "counter load, first half"
  !loading & toggle_seen != count_ack
==>
begin
  count_copy[0] := snapshot[0];
  loading := true;
end;

rule "counter load, second half"
  loading
==>
begin
  count_copy[1] := snapshot[1];
  count_ack := toggle_seen;
  loading := false;
  if count_copy[0] != count_copy[1] then
    error "the counter copy mixes two snapshots";
  endif;
end;

-- synchronizers into hclk
rule "acknowledge synchronizer"
  !loading & ack_seen != acknowledge()
==>
begin
  ack_seen := acknowledge();
  if ack_seen & transfer = T_RELEASE then
    error "acknowledge rises after the request was released";
  endif;
end;

-- a core reset cancels an arm that was not applied, and the set goes again after it
rule "core reset synchronizer"
  !loading & (reset_seen != core_reset | (core_reset & !reset_sampled))
==>
begin
  reset_seen := core_reset;
  if reset_seen then
    cover "a core reset cancels a committed arm" committed.arm;
    reset_sampled := true;
    cancel_committed_arm();
    if !RESEND_WHILE_UNCONFIGURED then
      pending := true;
    endif;
  endif;
end;

rule "unconfigured synchronizer"
  !loading & unconfigured_seen != unconfigured
==>
begin
  unconfigured_seen := unconfigured;
end;

rule "counter toggle synchronizer"
  !loading & toggle_seen != toggle
==>
begin
  toggle_seen := toggle;
end;

-- synchronizers into clk; the core takes a request in the cycle after it sees it rise
rule "request synchronizer"
  request_seen != request()
==>
begin
  request_seen := request();
  if !request_seen then
    racing := false;
  endif;
  if !core_reset & request_seen then
    if phase != C_IDLE then
      error "request rises while the core is busy";
    endif;
    capture(true);
  endif;
end;

rule "counter acknowledge synchronizer"
  count_ack_seen != count_ack
==>
begin
  count_ack_seen := count_ack;
end;

-- core
rule "strobes fired"
  !core_reset & phase = C_APPLY
==>
begin
  phase := C_ACK;
end;

rule "acknowledge released"
  !core_reset & phase = C_ACK & !request_seen
==>
begin
  phase := C_IDLE;
end;

rule "armed descriptor"
  !core_reset & core.arm
==>
begin
  switch arm
  case A_CORE:
    cover "an arm is applied" true;
    arm := A_APPLIED;
  case A_APPLIED:
    error "an arm is applied twice";
  case A_CANCELLED:
    error "an arm is applied after a core reset cancelled it";
  else
    error "an arm is applied that no commit carried";
  endswitch;
  core.arm := false;
end;

rule "counters change"
  !core_reset
==>
begin
  count_value := 1 - count_value;
end;

rule "counters captured"
  !core_reset & toggle = count_ack_seen
==>
begin
  snapshot[0] := count_value;
  snapshot[1] := count_value;
  toggle := !toggle;
end;

rule "rst_n asserted"
  !core_reset
==>
begin
  if arm = A_COMMITTED | arm = A_SENT | arm = A_CORE then
    arm := A_CANCELLED;
  endif;
  only_acceptable(committed.value);

  cover "rst_n cuts a transfer" transfer = T_REQUEST;
  cover "rst_n falls while the core holds an arm" core.arm;
  core_reset := true;
  reset_sampled := false;
  phase := C_IDLE;
  core.value := 0;
  core.arm := false;
  unconfigured := true;
  count_value := 0;
  toggle := false;
  if !SNAPSHOT_KEPT_IN_RESET then
    snapshot[0] := 0;
    snapshot[1] := 0;
  endif;
end;

-- a request that is already high when the reset ends started before the reset, and a
-- settled reset has outlasted any load of the transfer register
rule "rst_n released"
  core_reset & reset_sampled & (CORE_RESET_SETTLES -> core_reset_settled())
==>
begin
  core_reset := false;
  if CORE_RESET_SETTLES then
    racing := false;
  endif;
  if request_seen then
    cover "a request is already high when rst_n ends" true;
    cover "an armed request is already high when rst_n ends" transfer_register.arm;
    capture(!STALE_REQUEST_DROPS_ARM);
  endif;
end;

invariant "an idle crossing leaves the core configured"
  hclk_idle() -> !unconfigured;

invariant "an idle crossing leaves the core with the last committed set"
  hclk_idle() -> acceptable[core.value];

liveness "the crossing can always become idle"
  hclk_idle();
