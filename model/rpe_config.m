-- configuration transfer and counter copy between hclk and clk, edge by edge in both clocks, with either reset at any edge
-- clocks: 2 or 3 clk edges in every hclk period, both running through either reset; rst_n is taken after its synchronizer
-- left out: stopped clocks (one variant stops hclk once, in a core reset), the two crossings in one run, AHB bus timing and error responses, STATUS, BIST, engine_ready and the table clear, the datapath past the armed bits, counter values (a load next to a snapshot change counts as a mix), values beyond two sets and one arm bit

const
  -- make model expects a counterexample with any of these false
  WITHDRAWN_RULE : true;
  SEEN_LOW_RULE : true;
  COPY_ACK_WITHOUT_RESET : true;
  SNAPSHOT_WITHOUT_RESET : true;
  SIXTEEN_EDGE_CORE_RESET : true;
  COPY_SETTLE : true;

  -- false also gives a counterexample: hclk may then stop once, after its first edge, while the
  -- core is in reset. A transfer run with the stop leaves out hresetn after power-on and the
  -- liveness checks to stay within five minutes.
  HCLK_RUNS_IN_CORE_RESET : true;

  -- make model checks each crossing in a run of its own
  TRANSFER_CROSSING : true;
  COUNTER_CROSSING : true;
  REDUCED : !HCLK_RUNS_IN_CORE_RESET & TRANSFER_CROSSING;

  HOLD_CYCLES : 16;
  SETTLE_CYCLES : 7;
  COPY_SETTLE_EDGES : COPY_SETTLE ? 3 : 0;
  HRESETN_EDGES : 2;
  POWER_ON_EDGES : 2;

  -- rst_n low at 16 or 8 clk edges, of which the synchronizer can lose the first
  CORE_RESET_EDGES : SIXTEEN_EDGE_CORE_RESET ? 15 : 7;

  -- start states: power-on values of the flops without reset, and the clock phase
  TRANSFER_POWER_ON : TRANSFER_CROSSING ? 8192 : 1;
  COUNTER_POWER_ON : COUNTER_CROSSING ? 64 : 1;

type
  value_t : 0..1;

  -- the core's set, or none
  core_t : 0..2;

  hold_t : 0..HOLD_CYCLES;
  core_reset_t : 0..CORE_RESET_EDGES;
  hresetn_t : 0..HRESETN_EDGES;
  settle_t : 0..SETTLE_CYCLES;
  copy_settle_t : 0..COPY_SETTLE_EDGES;
  power_on_t : 0..POWER_ON_EDGES;
  ratio_t : 0..3;
  stages_t : array [0..1] of boolean;

  action_t : enum { NOTHING, WRITE_SET_0, WRITE_SET_1, WRITE_ARM_1, WRITE_ARM_0, COMMIT };

  -- where the one watched parity arm of a run is. An arm committed before or during a core reset
  -- that hclk has not yet seen (in reset, sent in reset) must never be applied. Once hclk stops in
  -- that reset it may be delivered or lost (missed, cut), like the arm of a transfer cut by hresetn.
  arm_t : enum { A_NONE, A_SHADOW, A_COMMITTED, A_IN_RESET, A_MISSED, A_SENT, A_SENT_IN_RESET,
                 A_CUT, A_CORE, A_APPLIED, A_CANCELLED, A_DROPPED };

const
  NO_SET : 2;

var
  -- clocks and resets
  clk_edges : ratio_t;
  hclk_running : boolean;
  hclk_stopped : boolean;
  hreset_active : boolean;
  hreset_low : hresetn_t;
  core_rst_n : boolean;
  core_reset_edges : core_reset_t;
  power_on : power_on_t;
  resets_stopped : boolean;

  -- hclk side of the transfer
  running_stages : stages_t;
  ack_stages : stages_t;
  missing_stages : stages_t;
  shadow_value : value_t;
  shadow_arm : boolean;
  committed_value : value_t;
  committed_valid : boolean;
  committed_arm : boolean;
  commit_pending : boolean;
  transfer_value : value_t;
  transfer_arm : boolean;
  transfer_request : boolean;

  -- clk side of the transfer
  request_stages : stages_t;
  request_seen_low : boolean;
  withdrawn : boolean;
  hold_count : hold_t;
  transfer_ack : boolean;
  config_missing : boolean;
  core_value : value_t;
  armed : boolean;

  -- counter copy
  copy_request : boolean;
  copy_ack_stages : stages_t;
  settle_count : settle_t;
  copy_request_stages : stages_t;
  copy_ack : boolean;
  copy_settle_count : copy_settle_t;

  -- a clk output changed at the last edge, with no hclk edge since
  ack_changed : boolean;
  running_changed : boolean;
  missing_changed : boolean;
  copy_request_changed : boolean;
  snapshot_changed : boolean;
  captured : boolean;

  -- an hclk output changed at the last edge, with no clk edge since
  request_changed : boolean;
  copy_ack_changed : boolean;
  copy_loaded : boolean;
  transfer_loaded : boolean;

  -- checker state
  arm : arm_t;
  in_flight : boolean;
  core_reset_since_hresetn : boolean;
  acceptable : array [core_t] of boolean;
  snapshot_written : boolean;

function bit(bits : 0..8191; position : 0..12) : boolean;
var
  weight : 1..4096;
begin
  weight := 1;
  for index : 1..12 do
    if index <= position then
      weight := weight * 2;
    endif;
  endfor;
  return (bits / weight) % 2 = 1;
end;

function settled(stages : stages_t; source : boolean) : boolean;
begin
  return stages[0] = source & stages[1] = source;
end;

function core_set() : core_t;
begin
  if config_missing then
    return NO_SET;
  endif;
  return core_value;
end;

function transfer_idle() : boolean;
begin
  return !hreset_active & core_rst_n
         & !transfer_request & !commit_pending & !(missing_stages[1] & committed_valid)
         & hold_count = 0 & !transfer_ack
         & settled(request_stages, transfer_request)
         & settled(ack_stages, transfer_ack)
         & settled(running_stages, core_rst_n)
         & settled(missing_stages, config_missing);
end;

-- the set that a quiet crossing must leave in the core
function expected_set() : boolean;
begin
  if committed_valid then
    return core_set() = committed_value;
  elsif core_reset_since_hresetn then
    return core_set() = NO_SET;
  else
    return acceptable[core_set()];
  endif;
end;

function shift(stages : stages_t; source : boolean; late : boolean) : stages_t;
var
  next : stages_t;
begin
  next[1] := stages[0];
  if late then
    next[0] := !source;
  else
    next[0] := source;
  endif;
  return next;
end;

ruleset transfer_bits : 0..TRANSFER_POWER_ON-1; counter_bits : 0..COUNTER_POWER_ON-1; phase : ratio_t do
  startstate "power on"
  begin
    clk_edges := phase;
    hclk_running := true;
    hclk_stopped := false;
    hreset_active := true;
    hreset_low := 0;
    core_rst_n := false;
    core_reset_edges := 0;
    power_on := POWER_ON_EDGES;
    resets_stopped := false;

    -- hclk flops are reset at the first hclk edge, clk flops once the reset synchronizer has flushed
    transfer_request := bit(transfer_bits, 0);
    transfer_ack := bit(transfer_bits, 1);
    config_missing := !TRANSFER_CROSSING | bit(transfer_bits, 2);
    running_stages[0] := bit(transfer_bits, 3);
    running_stages[1] := bit(transfer_bits, 4);
    ack_stages[0] := bit(transfer_bits, 5);
    ack_stages[1] := bit(transfer_bits, 6);
    missing_stages[0] := !TRANSFER_CROSSING | bit(transfer_bits, 7);
    missing_stages[1] := !TRANSFER_CROSSING | bit(transfer_bits, 8);
    request_stages[0] := bit(transfer_bits, 9);
    request_stages[1] := bit(transfer_bits, 10);
    transfer_value := bit(transfer_bits, 11) ? 1 : 0;
    transfer_arm := bit(transfer_bits, 12);

    shadow_value := 0;
    shadow_arm := false;
    committed_value := 0;
    committed_valid := false;
    committed_arm := false;
    commit_pending := false;
    request_seen_low := false;
    withdrawn := false;
    hold_count := 0;
    core_value := 0;
    armed := false;

    copy_request := bit(counter_bits, 0);
    copy_request_stages[0] := bit(counter_bits, 1);
    copy_request_stages[1] := bit(counter_bits, 2);
    copy_ack := bit(counter_bits, 3);
    copy_ack_stages[0] := bit(counter_bits, 4);
    copy_ack_stages[1] := bit(counter_bits, 5);
    settle_count := SETTLE_CYCLES;
    copy_settle_count := 0;

    ack_changed := false;
    running_changed := false;
    missing_changed := false;
    copy_request_changed := false;
    snapshot_changed := false;
    captured := false;
    request_changed := false;
    copy_ack_changed := false;
    copy_loaded := false;
    transfer_loaded := false;

    arm := A_NONE;
    in_flight := false;
    core_reset_since_hresetn := true;
    for set : core_t do
      acceptable[set] := false;
    endfor;
    snapshot_written := false;
  end;
endruleset;

-- liveness holds once resets stop. Stopping only outside a reset loses nothing, because a reset
-- under way can always end, and it keeps the liveness check within the time limit.
rule "resets stop"
  !REDUCED & !resets_stopped & core_rst_n & !hreset_active
==>
begin
  resets_stopped := true;
end;

-- the fabric side can miss a core reset or see it late
rule "hclk stops"
  !HCLK_RUNS_IN_CORE_RESET & !hclk_stopped & !core_rst_n & power_on = 0 & !(hreset_active & hreset_low = 0)
==>
begin
  hclk_running := false;
  hclk_stopped := true;
  switch arm
  case A_IN_RESET:
    arm := A_MISSED;
  case A_SENT_IN_RESET:
    arm := A_CUT;
  endswitch;
end;

rule "hclk resumes"
  !hclk_running
==>
begin
  hclk_running := true;
end;

-- software writes in the data phase, which follows an address phase with hresetn high; a
-- late input takes the value from before the last clk edge (metastable first stage)
ruleset action : action_t; reset : boolean; running_late : boolean; ack_late : boolean;
        missing_late : boolean; copy_late : boolean do
  rule "hclk edge"
    hclk_running & clk_edges >= 2
    & (reset -> (hreset_active | (!resets_stopped & !REDUCED)))
    & (!reset -> (!hreset_active | hreset_low = HRESETN_EDGES))
    & (action != NOTHING -> (TRANSFER_CROSSING & !reset & !hreset_active))
    & (action = WRITE_ARM_1 -> arm = A_NONE)
    & (running_late -> running_changed)
    & (ack_late -> ack_changed)
    & (missing_late -> missing_changed)
    & (copy_late -> copy_request_changed)
  ==>
  var
    commit : boolean;
    core_running : boolean;
    start : boolean;
    old_request : boolean;
    request_synced : boolean;
    load : boolean;
    old_copy_ack : boolean;
  begin
    commit := action = COMMIT;
    core_running := running_stages[1];
    start := !reset & !transfer_request & !ack_stages[1] & core_running
             & (commit_pending | (missing_stages[1] & committed_valid));
    request_synced := copy_request_stages[1];

    cover "hresetn cuts a transfer" !TRANSFER_CROSSING | REDUCED | (reset & transfer_request);
    cover "hresetn cuts a transfer in the hold" !TRANSFER_CROSSING | REDUCED | (reset & transfer_request & hold_count != 0);
    cover "a transfer starts while the core is in reset" !TRANSFER_CROSSING | (start & !core_rst_n);
    cover "hresetn comes while a counter toggle is pending" !COUNTER_CROSSING | (reset & request_synced != copy_ack);
    cover "the settle count holds back a counter copy" !COUNTER_CROSSING | !COPY_SETTLE | (!reset & copy_settle_count < COPY_SETTLE_EDGES & request_synced != copy_ack);

    -- transfer control
    if TRANSFER_CROSSING then
      old_request := transfer_request;

      if reset then
        if committed_valid then
          for set : core_t do
            acceptable[set] := false;
          endfor;
        endif;
        acceptable[core_set()] := true;
        if in_flight then
          acceptable[transfer_value] := true;
        endif;
        -- a core still in reset counts as reset after this hresetn
        core_reset_since_hresetn := (hreset_active & core_reset_since_hresetn) | !core_rst_n;
        switch arm
        case A_SHADOW, A_COMMITTED, A_IN_RESET, A_MISSED:
          arm := A_DROPPED;
        case A_SENT:
          arm := A_CUT;
        endswitch;

        shadow_value := 0;
        shadow_arm := false;
        committed_value := 0;
        committed_valid := false;
        committed_arm := false;
        commit_pending := false;
        transfer_request := false;
      else
        if !core_running & (arm = A_COMMITTED | arm = A_IN_RESET | arm = A_MISSED) then
          arm := A_CANCELLED;
        endif;

        if start then
          if captured then
            error "the core took the transfer register while it changed";
          endif;
          switch arm
          case A_COMMITTED:
            arm := A_SENT;
          case A_IN_RESET:
            arm := A_SENT_IN_RESET;
          case A_MISSED:
            arm := A_CUT;
          case A_SENT:
            error "a committed arm is overwritten before the core took it";
          case A_CUT, A_SENT_IN_RESET:
            arm := A_DROPPED;
          endswitch;
          transfer_value := committed_value;
          transfer_arm := committed_arm;
          in_flight := true;
        endif;

        if !core_running then
          committed_arm := false;
        elsif start then
          committed_arm := false;
        endif;

        if commit then
          if shadow_arm & arm = A_SHADOW then
            if !core_running then
              arm := A_CANCELLED;
            elsif core_rst_n then
              arm := A_COMMITTED;
            else
              arm := A_IN_RESET;
            endif;
          endif;
          if core_running then
            committed_arm := committed_arm | shadow_arm;
          endif;
          committed_value := shadow_value;
          committed_valid := true;
          commit_pending := true;
          shadow_arm := false;
        elsif start then
          commit_pending := false;
        endif;

        switch action
        case WRITE_SET_0:
          shadow_value := 0;
        case WRITE_SET_1:
          shadow_value := 1;
        case WRITE_ARM_1:
          shadow_arm := true;
          arm := A_SHADOW;
        case WRITE_ARM_0:
          if arm = A_SHADOW then
            arm := A_DROPPED;
          endif;
          shadow_arm := false;
        endswitch;

        if start then
          transfer_request := true;
        elsif ack_stages[1] | !core_running then
          transfer_request := false;
        endif;
      endif;

      request_changed := transfer_request != old_request;
      transfer_loaded := start;
      running_stages := shift(running_stages, core_rst_n, running_late);
      ack_stages := shift(ack_stages, transfer_ack, ack_late);
      missing_stages := shift(missing_stages, config_missing, missing_late);
    endif;

    -- counter copy
    if COUNTER_CROSSING then
      load := !reset & copy_settle_count = COPY_SETTLE_EDGES & request_synced != copy_ack;
      if load then
        if snapshot_changed then
          error "the counter copy mixes two snapshots";
        endif;
        if !snapshot_written then
          error "the counter copy takes a snapshot register that no capture wrote";
        endif;
      endif;
      old_copy_ack := copy_ack;
      if reset & !COPY_ACK_WITHOUT_RESET then
        copy_ack := false;
      else
        copy_ack := request_synced;
      endif;
      copy_ack_changed := copy_ack != old_copy_ack;
      copy_loaded := load;

      if reset then
        copy_settle_count := 0;
      elsif copy_settle_count < COPY_SETTLE_EDGES then
        copy_settle_count := copy_settle_count + 1;
      endif;
      copy_request_stages := shift(copy_request_stages, copy_request, copy_late);
    endif;

    -- hresetn for this edge
    if reset then
      hreset_active := true;
      if hreset_low < HRESETN_EDGES then
        hreset_low := hreset_low + 1;
      endif;
    else
      hreset_active := false;
      hreset_low := 0;
    endif;

    clk_edges := 0;
    ack_changed := false;
    running_changed := false;
    missing_changed := false;
    copy_request_changed := false;
    snapshot_changed := false;
    captured := false;
  end;
endruleset;

-- rst_n reaches the core flops through the reset synchronizer, whose output changes at a clk edge
ruleset core_reset : boolean; request_late : boolean; copy_ack_late : boolean; descriptor : boolean do
  rule "clk edge"
    power_on = 0 & (clk_edges < 3 | !hclk_running)
    & (core_reset -> (core_rst_n ? !resets_stopped : core_reset_edges + 1 >= CORE_RESET_EDGES))
    & (request_late -> request_changed)
    & (copy_ack_late -> copy_ack_changed)
    & (descriptor -> (TRANSFER_CROSSING & core_rst_n & armed))
  ==>
  var
    in_reset : boolean;
    request_synced : boolean;
    take : boolean;
    capture : boolean;
    old_ack : boolean;
    old_missing : boolean;
    old_copy_request : boolean;
    ack_synced : boolean;
    snapshot_take : boolean;
    snapshot_load : boolean;
  begin
    in_reset := !core_rst_n;
    request_synced := request_stages[1];
    take := request_synced & hold_count = 0 & !transfer_ack;
    capture := take & (request_seen_low | !SEEN_LOW_RULE);
    ack_synced := copy_ack_stages[1];
    snapshot_take := settle_count = 0 & ack_synced = copy_request;

    cover "an arm is applied" !TRANSFER_CROSSING | (descriptor & arm = A_CORE);
    cover "the core takes a transfer cut by hresetn" !TRANSFER_CROSSING | (!in_reset & capture & arm = A_CUT & !transfer_request);
    cover "a withdrawn request gets no acknowledge" !TRANSFER_CROSSING | (!in_reset & hold_count = 1 & request_synced & withdrawn);
    cover "rst_n cuts a transfer" !TRANSFER_CROSSING | (core_reset & core_rst_n & transfer_request);
    cover "rst_n comes while the core holds an arm" !TRANSFER_CROSSING | (core_reset & core_rst_n & armed);
    cover "rst_n comes while a counter toggle is pending" !COUNTER_CROSSING | (core_reset & core_rst_n & copy_request != ack_synced);
    cover "a snapshot is taken at the first edge of a core reset" !COUNTER_CROSSING | (in_reset & snapshot_take);

    -- configuration receiver and the armed bits
    if TRANSFER_CROSSING then
      old_ack := transfer_ack;
      old_missing := config_missing;

      if descriptor then
        switch arm
        case A_CORE:
          arm := A_APPLIED;
        case A_APPLIED:
          error "an arm is applied twice";
        case A_CANCELLED:
          error "an arm is applied after a core reset cancelled it";
        else
          error "an arm is applied that no commit carried";
        endswitch;
        armed := false;
      endif;

      if in_reset then
        request_seen_low := false;
        withdrawn := false;
        hold_count := 0;
        transfer_ack := false;
        config_missing := true;
        core_value := 0;
        armed := false;
      else
        if capture then
          if transfer_loaded then
            error "the core took the transfer register while it changed";
          endif;
          if !in_flight then
            error "the core took a transfer that it had taken before or that a core reset abandoned";
          endif;
          core_value := transfer_value;
          config_missing := false;
          if transfer_arm then
            armed := true;
            switch arm
            case A_SENT, A_CUT:
              arm := A_CORE;
            case A_SENT_IN_RESET:
              arm := A_CANCELLED;
            endswitch;
          endif;
          in_flight := false;
        endif;

        if hold_count = 1 then
          transfer_ack := request_synced & !(withdrawn & WITHDRAWN_RULE);
        elsif !request_synced then
          transfer_ack := false;
        endif;

        if take then
          hold_count := HOLD_CYCLES;
          withdrawn := false;
        elsif hold_count != 0 then
          hold_count := hold_count - 1;
          if !request_synced then
            withdrawn := true;
          endif;
        endif;

        -- the flag is read only at the end of a hold
        if hold_count = 0 then
          withdrawn := false;
        endif;

        if !request_synced then
          request_seen_low := true;
        endif;
      endif;

      ack_changed := transfer_ack != old_ack;
      missing_changed := config_missing != old_missing;
      captured := capture & !in_reset;
      request_stages := shift(request_stages, transfer_request, request_late);
    endif;

    -- counter snapshot; the settle count starts only after the reset, so a take can land on
    -- the first edge of a reset
    if COUNTER_CROSSING then
      snapshot_load := snapshot_take | (in_reset & core_reset_edges = 0 & !SNAPSHOT_WITHOUT_RESET);
      if snapshot_load & copy_loaded then
        error "the counter copy mixes two snapshots";
      endif;
      old_copy_request := copy_request;
      if in_reset then
        copy_request := false;
        settle_count := SETTLE_CYCLES;
      else
        if snapshot_take then
          copy_request := !copy_request;
        endif;
        if settle_count != 0 then
          settle_count := settle_count - 1;
        endif;
      endif;
      snapshot_written := snapshot_written | snapshot_load;
      snapshot_changed := snapshot_load;
      copy_request_changed := copy_request != old_copy_request;
      copy_ack_stages := shift(copy_ack_stages, copy_ack, copy_ack_late);
    endif;

    -- rst_n for the next edge
    if in_reset & core_reset_edges < CORE_RESET_EDGES then
      core_reset_edges := core_reset_edges + 1;
    endif;
    running_changed := core_reset;
    if core_reset then
      core_rst_n := !core_rst_n;
      core_reset_edges := 0;
      if !core_rst_n then
        switch arm
        case A_COMMITTED:
          arm := A_IN_RESET;
        case A_MISSED:
          if hclk_running then
            arm := A_IN_RESET;
          endif;
        case A_SENT, A_SENT_IN_RESET, A_CUT, A_CORE:
          arm := A_CANCELLED;
        endswitch;
        in_flight := false;
        core_reset_since_hresetn := true;
      endif;
    endif;

    if clk_edges < 3 then
      clk_edges := clk_edges + 1;
    endif;
    request_changed := false;
    copy_ack_changed := false;
    copy_loaded := false;
    transfer_loaded := false;
  end;
endruleset;

-- until the reset synchronizer has flushed, the clk outputs can take any value at each edge
ruleset ack_value : boolean; missing_value : boolean; copy_value : boolean do
  rule "clk edge at power-on"
    power_on != 0 & clk_edges < 3
    & (!TRANSFER_CROSSING -> (!ack_value & missing_value))
    & (!COUNTER_CROSSING -> !copy_value)
  ==>
  begin
    ack_changed := ack_value != transfer_ack;
    missing_changed := missing_value != config_missing;
    copy_request_changed := copy_value != copy_request;
    transfer_ack := ack_value;
    config_missing := missing_value;
    copy_request := copy_value;
    running_changed := false;
    snapshot_changed := false;
    captured := false;
    request_stages := shift(request_stages, transfer_request, false);
    copy_ack_stages := shift(copy_ack_stages, copy_ack, false);

    power_on := power_on - 1;
    clk_edges := clk_edges + 1;
    request_changed := false;
    copy_ack_changed := false;
    copy_loaded := false;
    transfer_loaded := false;
  end;
endruleset;

invariant "an idle crossing leaves the core with the last committed set"
  TRANSFER_CROSSING & transfer_idle() -> expected_set();

invariant "an idle crossing has delivered every committed arm"
  TRANSFER_CROSSING & transfer_idle() -> (arm != A_COMMITTED & arm != A_SENT);

liveness "the configuration crossing can always become idle"
  !TRANSFER_CROSSING | !resets_stopped | transfer_idle();

liveness "a counter copy can always land"
  !COUNTER_CROSSING | !resets_stopped
  | (!hreset_active & copy_settle_count = COPY_SETTLE_EDGES & copy_request_stages[1] != copy_ack);
