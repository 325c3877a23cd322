-- one three-way level of one bank, from the SRAM read at edge 4 to the second history register at edge 10
-- left out: the other levels, decay and epochs, window vectors, three of the four classes, scores above 2, table clear and BIST

const
  SCORE_MAX : 2;
  SEVERITY : 1;

  -- make model expects a counterexample with any one of these set false
  FORWARD_LOOP : true;
  FORWARD_UPDATE : true;
  FORWARD_WRITE_BACK : true;
  FORWARD_HISTORY1 : true;
  FORWARD_HISTORY2 : true;
  WRITE_AT_EDGE_9 : true;
  PAIR_PER_WRITTEN_WAY : true;
  PAIR_TIE_TO_LOWER : true;
  LEAST_TIE_TO_LOWER : true;
  WRITTEN_TIE_TO_LOWER : true;

type
  set_t : 0..1;
  tag_t : scalarset(4);
  way_t : 0..2;
  score_t : 0..SCORE_MAX;

  -- failing is a word stored with inverted parity, unknown is what a read returns when it meets a write
  kind_t : enum { INVALID, FAILING, VALID, UNKNOWN };

  entry_t : record
    kind : kind_t;
    tag : tag_t;
    score : score_t;
  end;

  ways_t : array [way_t] of entry_t;

  request_t : record
    valid : boolean;
    set : set_t;
    tag : tag_t;
    poison : boolean;
  end;

  staged_t : record
    request : request_t;
    ways : ways_t;
  end;

  written_t : record
    valid : boolean;
    set : set_t;
    way : way_t;
    entry : entry_t;
  end;

  result_t : record
    hit : boolean;
    way : way_t;
    score : score_t;
    drop : boolean;
  end;

var
  sram : array [way_t] of array [set_t] of entry_t;
  shadow : array [set_t] of ways_t;
  armed : boolean;
  other_tag : tag_t;

  read : staged_t;
  read_data : staged_t;
  view : staged_t;
  update : written_t;
  write_back : written_t;
  history1 : written_t;
  history2 : written_t;

function same_entry(a : entry_t; b : entry_t) : boolean;
begin
  if a.kind != b.kind then
    return false;
  endif;
  if a.kind = VALID then
    return a.tag = b.tag & a.score = b.score;
  endif;
  return true;
end;

function invalid_entry() : entry_t;
var entry : entry_t;
begin
  undefine entry;
  entry.kind := INVALID;
  return entry;
end;

function empty_stage() : staged_t;
var stage : staged_t;
begin
  undefine stage;
  stage.request.valid := false;
  return stage;
end;

function empty_written() : written_t;
var stage : written_t;
begin
  undefine stage;
  stage.valid := false;
  return stage;
end;

-- sequential semantics of one lookup: the hit way, else the lowest-numbered invalid way,
-- else the lowest score, the lowest-numbered way on a tie
function lookup(ways : ways_t; request : request_t) : result_t;
var
  result : result_t;
  score : 0..SCORE_MAX + SEVERITY;
  found : boolean;
begin
  undefine result;
  result.hit := false;
  result.drop := false;
  for w : way_t do
    if ways[w].kind = UNKNOWN then
      error "undefined read data reaches a result";
    endif;
    if ways[w].kind = FAILING then
      result.drop := true;
    endif;
    if ways[w].kind = VALID & !result.hit then
      if ways[w].tag = request.tag then
        result.hit := true;
        result.way := w;
      endif;
    endif;
  endfor;

  if result.hit then
    score := ways[result.way].score + SEVERITY;
  else
    score := SEVERITY;
    found := false;
    for w : way_t do
      if !found & ways[w].kind != VALID then
        result.way := w;
        found := true;
      endif;
    endfor;
    if !found then
      result.way := 0;
      for w : way_t do
        if ways[w].score < ways[result.way].score then
          result.way := w;
        endif;
      endfor;
    endif;
  endif;

  if score > SCORE_MAX then
    result.score := SCORE_MAX;
  else
    result.score := score;
  endif;
  return result;
end;

-- the way choice of a miss, against the sequential contents of the set
procedure check_way_rule(ways : ways_t; way : way_t);
begin
  for other : way_t do
    if other != way then
      if ways[other].kind != VALID then
        if ways[way].kind = VALID then
          error "a miss replaces a valid way while another way is invalid";
        endif;
        if other < way then
          error "a miss passes over a lower-numbered invalid way";
        endif;
      elsif ways[way].kind = VALID then
        if ways[other].score < ways[way].score then
          error "a miss replaces a way with a higher sum than another valid way";
        endif;
        if ways[other].score = ways[way].score & other < way then
          error "a miss breaks a tie toward the higher-numbered way";
        endif;
      endif;
    endif;
  endfor;
end;

function written(result : result_t; request : request_t) : entry_t;
var entry : entry_t;
begin
  undefine entry;
  if request.poison then
    entry.kind := FAILING;
  else
    entry.kind := VALID;
    entry.tag := request.tag;
    entry.score := result.score;
  endif;
  return entry;
end;

function forwards(source : written_t; set : set_t; way : way_t) : boolean;
begin
  return source.valid & source.set = set & source.way = way;
end;

-- an entry that is not valid sums to zero, as after the clear, and is never chosen by its sum
function total(entry : entry_t) : score_t;
begin
  if entry.kind = VALID then
    return entry.score;
  endif;
  return 0;
end;

-- the way of lowest sum in the view stage, other than the excluded one
function lowest(ways : ways_t; exclude : boolean; excluded : way_t; tie_to_lower : boolean) : way_t;
var
  found : boolean;
  result : way_t;
begin
  found := false;
  result := 0;
  for w : way_t do
    if !(exclude & w = excluded) then
      if !found then
        result := w;
        found := true;
      elsif total(ways[w]) < total(ways[result]) then
        result := w;
      elsif total(ways[w]) = total(ways[result]) & !tie_to_lower then
        result := w;
      endif;
    endif;
  endfor;
  return result;
end;

-- values that no later edge uses are undefined after every edge to cut states: a way that a
-- forward will replace, and a history entry that no read in flight can take
procedure clear_dead_values();
begin
  if view.request.valid & FORWARD_LOOP & PAIR_PER_WRITTEN_WAY then
    if update.valid & update.set = view.request.set then
      undefine view.ways[update.way];
    endif;
  endif;

  for w : way_t do
    if read_data.request.valid then
      if (FORWARD_UPDATE & forwards(update, read_data.request.set, w))
         | (FORWARD_WRITE_BACK & forwards(write_back, read_data.request.set, w))
         | (FORWARD_HISTORY1 & forwards(history1, read_data.request.set, w))
         | (FORWARD_HISTORY2 & forwards(history2, read_data.request.set, w)) then
        undefine read_data.ways[w];
      endif;
    endif;
    if read.request.valid then
      if (FORWARD_WRITE_BACK & forwards(update, read.request.set, w))
         | (FORWARD_HISTORY1 & forwards(write_back, read.request.set, w))
         | (FORWARD_HISTORY2 & forwards(history1, read.request.set, w)) then
        undefine read.ways[w];
      endif;
    endif;
  endfor;

  if history2.valid then
    if !(FORWARD_HISTORY2 & read_data.request.valid & history2.set = read_data.request.set) then
      history2 := empty_written();
    endif;
  endif;
  if history1.valid & WRITE_AT_EDGE_9 then
    if !(FORWARD_HISTORY1 & read_data.request.valid & history1.set = read_data.request.set)
       & !(FORWARD_HISTORY2 & read.request.valid & history1.set = read.request.set) then
      history1 := empty_written();
    endif;
  endif;
end;

function descriptor(set : set_t) : request_t;
var request : request_t;
begin
  undefine request;
  request.valid := true;
  request.set := set;
  return request;
end;

function idle_slot() : request_t;
var request : request_t;
begin
  undefine request;
  request.valid := false;
  return request;
end;

-- one rising edge of clk, every register loaded from the values before the edge
procedure clock(incoming : request_t; tag : tag_t; poison : boolean);
var
  ahead : boolean;
  loop_ways : ways_t;
  rival : way_t;
  found : boolean;
  result : result_t;
  expected : result_t;
  next_update : written_t;
  next_view : staged_t;
  next_read : staged_t;
  request : request_t;
  landing : written_t;
begin
  -- edge 7: the previous descriptor's entry replaces the way it wrote
  next_update := empty_written();
  if view.request.valid then
    request := view.request;
    request.tag := tag;
    request.poison := poison;
    if request.set = 1 then
      other_tag := tag;
    endif;
    if poison then
      armed := false;
    endif;
    loop_ways := view.ways;
    ahead := FORWARD_LOOP & update.valid & update.set = request.set;
    if ahead then
      cover "the previous descriptor's entry replaces a way at edge 7" true;
      loop_ways[update.way] := update.entry;
    endif;

    undefine result;
    result.hit := false;
    result.drop := false;
    for w : way_t do
      if loop_ways[w].kind = FAILING then
        result.drop := true;
      endif;
      if loop_ways[w].kind = VALID & !result.hit then
        if loop_ways[w].tag = request.tag then
          result.hit := true;
          result.way := w;
        endif;
      endif;
    endfor;

    if result.hit then
      if loop_ways[result.way].score = SCORE_MAX then
        result.score := SCORE_MAX;
      else
        result.score := loop_ways[result.way].score + SEVERITY;
      endif;
    else
      result.score := SEVERITY;
      found := false;
      for w : way_t do
        if !found & loop_ways[w].kind != VALID then
          result.way := w;
          found := true;
        endif;
      endfor;

      -- the rivals come from view-stage values, so only the written way's sum is compared in the loop
      if !found & ahead then
        rival := lowest(view.ways, PAIR_PER_WRITTEN_WAY, update.way, PAIR_TIE_TO_LOWER);
        if update.entry.score < total(view.ways[rival]) then
          result.way := update.way;
        elsif update.entry.score = total(view.ways[rival]) & (update.way < rival | !WRITTEN_TIE_TO_LOWER) then
          result.way := update.way;
        else
          result.way := rival;
        endif;
      elsif !found then
        result.way := lowest(view.ways, false, 0, LEAST_TIE_TO_LOWER);
      endif;
    endif;

    expected := lookup(shadow[request.set], request);
    if result.hit != expected.hit then
      error "hit differs from sequential processing";
    endif;
    if !expected.hit then
      check_way_rule(shadow[request.set], result.way);
    endif;
    if result.way != expected.way then
      error "way differs from sequential processing";
    endif;
    if result.score != expected.score then
      error "score differs from sequential processing";
    endif;
    if result.drop != expected.drop then
      error "drop differs from sequential processing";
    endif;

    cover "way 0 fails parity" shadow[request.set][0].kind = FAILING;
    cover "way 1 fails parity" shadow[request.set][1].kind = FAILING;
    cover "way 2 fails parity" shadow[request.set][2].kind = FAILING;
    cover "a miss replaces the weakest of three valid ways"
      !expected.hit & forall w : way_t do shadow[request.set][w].kind = VALID endforall;
    cover "a score saturates" expected.hit & shadow[request.set][expected.way].score = SCORE_MAX;
    if !expected.hit & ahead then
      cover "a miss right after a poisoned write to its set replaces the failing way"
        update.entry.kind = FAILING & expected.way = update.way;
      if !found then
        if update.entry.score = total(view.ways[rival]) then
          cover "a miss right after a write to its set takes the written way on a tie"
            expected.way = update.way;
          cover "a miss right after a write to its set passes over the written way on a tie"
            expected.way != update.way;
        endif;
        cover "a miss right after a write to its set breaks a tie between the other two ways"
          expected.way != update.way
          & forall w : way_t do
            w = update.way | loop_ways[w].score = loop_ways[expected.way].score
          endforall;
      endif;
    endif;
    cover "a miss right after a descriptor in the other set breaks a tie"
      !expected.hit & update.valid & update.set != request.set
      & exists w : way_t do
          w != expected.way & loop_ways[w].kind = VALID & loop_ways[expected.way].kind = VALID
          & loop_ways[w].score = loop_ways[expected.way].score
        endexists;

    shadow[request.set][expected.way] := written(expected, request);

    next_update.valid := true;
    next_update.set := request.set;
    next_update.way := result.way;
    next_update.entry := written(result, request);
  endif;

  -- edge 6: forward per way, oldest source first so that the newest wins
  next_view := empty_stage();
  if read_data.request.valid then
    next_view := read_data;
    for w : way_t do
      if FORWARD_HISTORY2 & forwards(history2, read_data.request.set, w) then
        cover "history 2 forwards to a descriptor five slots later" true;
        next_view.ways[w] := history2.entry;
      endif;
      if FORWARD_HISTORY1 & forwards(history1, read_data.request.set, w) then
        cover "history 1 forwards to a descriptor four slots later" true;
        next_view.ways[w] := history1.entry;
      endif;
      if FORWARD_WRITE_BACK & forwards(write_back, read_data.request.set, w) then
        cover "the write-back register forwards to a descriptor three slots later" true;
        next_view.ways[w] := write_back.entry;
      endif;
      if FORWARD_UPDATE & forwards(update, read_data.request.set, w) then
        cover "the update register forwards to a descriptor two slots later" true;
        next_view.ways[w] := update.entry;
      endif;
      if next_view.ways[w].kind = UNKNOWN then
        error "undefined read data in the set view";
      endif;
    endfor;
  endif;

  -- edge 4: a read that meets the write to its own address returns undefined data
  if WRITE_AT_EDGE_9 then
    landing := write_back;
  else
    landing := history1;
  endif;
  next_read := empty_stage();
  if incoming.valid then
    next_read.request := incoming;
    for w : way_t do
      next_read.ways[w] := sram[w][incoming.set];
      if forwards(landing, incoming.set, w) then
        cover "a read meets the write to its address" true;
        undefine next_read.ways[w];
        next_read.ways[w].kind := UNKNOWN;
      endif;
    endfor;
  endif;

  -- edge 9: SRAM write
  if landing.valid then
    sram[landing.way][landing.set] := landing.entry;
  endif;

  history2 := history1;
  history1 := write_back;
  write_back := update;
  update := next_update;
  view := next_view;
  read_data := read;
  read := next_read;
  clear_dead_values();
end;

startstate "cleared tables"
begin
  for s : set_t do
    for w : way_t do
      sram[w][s] := invalid_entry();
      shadow[s][w] := invalid_entry();
    endfor;
  endfor;
  armed := true;
  undefine other_tag;
  read := empty_stage();
  read_data := empty_stage();
  view := empty_stage();
  update := empty_written();
  write_back := empty_written();
  history1 := empty_written();
  history2 := empty_written();
end;

-- the tag and the poison flag are chosen at edge 7, where they are first used, which removes
-- states without changing any trace; one parity inversion is allowed per run, and set 1 is
-- visited by one prefix only, so that the states of the two sets do not multiply
ruleset tag : tag_t; poison : boolean do
  rule "idle slot, descriptor to edge 7"
    view.request.valid
    & (!poison | armed)
    & (view.request.set = 1 & !isundefined(other_tag) -> tag = other_tag)
  ==>
  begin
    clock(idle_slot(), tag, poison);
  end;

  ruleset set : set_t do
    rule "descriptor, descriptor to edge 7"
      view.request.valid
      & (!poison | armed)
      & (view.request.set = 1 & !isundefined(other_tag) -> tag = other_tag)
    ==>
    begin
      clock(descriptor(set), tag, poison);
    end;
  endruleset;
endruleset;

rule "idle slot"
  !view.request.valid
==>
var tag : tag_t;
begin
  undefine tag;
  clock(idle_slot(), tag, false);
end;

ruleset set : set_t do
  rule "descriptor"
    !view.request.valid
  ==>
  var tag : tag_t;
  begin
    undefine tag;
    clock(descriptor(set), tag, false);
  end;
endruleset;

invariant "SRAM equals the sequential tables when the pipeline is empty"
  (!read.request.valid & !read_data.request.valid & !view.request.valid & !update.valid & !write_back.valid
   & (WRITE_AT_EDGE_9 | !history1.valid))
  ->
  forall s : set_t do
    forall w : way_t do
      same_entry(sram[w][s], shadow[s][w])
    endforall
  endforall;
