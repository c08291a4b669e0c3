-- ===========================================================================
-- mcr_fill_messages.m : tag and fill protocol at message level
-- ===========================================================================

-- ---------------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------------

const
  SLOTS          : 4;
  TILES          : 3;
  WINDOW         : 2;
  ROWS           : 2;
  BEATS          : 2;
  OUTSTANDING    : 2;
  REQUEST_DEPTH  : 4;
  BEAT_DEPTH     : 2;

  -- Set to true to check the drain handshake as first drawn, in which the
  -- memory side drains only while it sees the core reset. It fails.
  LEVEL_DRAIN    : false;

type
  slot_t       : 0..SLOTS-1;
  tile_t       : 0..TILES-1;
  row_t        : 0..ROWS-1;
  beat_t       : 0..BEATS-1;
  window_t     : 0..WINDOW-1;
  gen_t        : 0..1;
  word_index_t : 0..ROWS*BEATS-1;
  request_n_t  : 0..REQUEST_DEPTH;
  read_n_t     : 0..OUTSTANDING;
  beat_n_t     : 0..BEAT_DEPTH;
  order_n_t    : 0..WINDOW;

  tag_state_t  : enum { INVALID, PENDING, VALID };
  next_state_t : enum { NO_UNIT, RESOLVING, RESOLVED };
  run_state_t  : enum { IDLE, RUNNING, DONE };
  picture_t    : enum { BETWEEN, ACTIVE, ENDING };

  tag_t : record
    state : tag_state_t;
    tile  : tile_t;
  end;

  word_t : record
    tile : tile_t;
    gen  : gen_t;
  end;

  request_t : record
    slot : slot_t;
    row  : row_t;
    tile : tile_t;
  end;

  beat_message_t : record
    slot : slot_t;
    row  : row_t;
    beat : beat_t;
    data : word_t;
  end;

-- ---------------------------------------------------------------------------
-- State
-- ---------------------------------------------------------------------------

var
  -- tags and cache contents
  tag           : array [slot_t] of tag_t;
  data          : array [slot_t] of array [row_t] of array [beat_t] of word_t;
  fill_progress : array [slot_t] of word_index_t;
  fill_order    : array [window_t] of slot_t;
  fill_order_n  : order_n_t;

  -- unit windows
  next_state    : next_state_t;
  next_tiles    : array [window_t] of tile_t;
  next_slots    : array [window_t] of slot_t;
  next_index    : window_t;
  run_state     : run_state_t;
  run_tiles     : array [window_t] of tile_t;
  run_slots     : array [window_t] of slot_t;

  -- fill requests, reads at the fabric and fill beats
  requests      : array [0..REQUEST_DEPTH-1] of request_t;
  requests_n    : request_n_t;
  reads         : array [0..OUTSTANDING-1] of request_t;
  reads_n       : read_n_t;
  read_beat     : beat_t;
  beats         : array [0..BEAT_DEPTH-1] of beat_message_t;
  beats_n       : beat_n_t;

  -- pictures and writes
  picture       : picture_t;
  picture_gen   : gen_t;
  written       : boolean;
  outstanding   : 0..1;
  damaged       : boolean;
  reference_bad : boolean;
  fresh         : boolean;
  output_fifo   : 0..1;
  output_gen    : gen_t;
  fabric_write  : 0..1;
  landed        : array [gen_t] of boolean;
  response_n    : 0..1;

  -- resets and the drain handshake
  core_port_low : boolean;
  core_held     : boolean;
  core_seen_m   : boolean;
  draining      : boolean;
  drain_sync    : boolean;
  memory_reset  : boolean;
  memory_down   : boolean;
  down_handled  : boolean;
  quiet         : boolean;

-- ---------------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------------

function pinned(s : slot_t) : boolean;
begin
  if run_state != IDLE then
    for i : window_t do
      if run_slots[i] = s then
        return true;
      end;
    end;
  end;
  if next_state != NO_UNIT then
    for i : window_t do
      if !isundefined(next_slots[i]) & next_slots[i] = s then
        return true;
      end;
    end;
  end;
  return false;
end;

function fabric_idle() : boolean;
begin
  return reads_n = 0 & fabric_write = 0;
end;

function dropping() : boolean;
begin
  if LEVEL_DRAIN then
    return core_seen_m;
  end;
  return draining;
end;

function drained() : boolean;
begin
  if LEVEL_DRAIN then
    return core_seen_m & fabric_idle();
  end;
  return !draining;
end;

procedure clear_slot(s : slot_t);
begin
  tag[s].state := INVALID;
  undefine tag[s].tile;
  undefine data[s];
  undefine fill_progress[s];
end;

procedure clear_requests();
begin
  requests_n := 0;
  undefine requests;
end;

procedure clear_beats();
begin
  beats_n := 0;
  undefine beats;
end;

procedure clear_fill_order();
begin
  fill_order_n := 0;
  undefine fill_order;
end;

procedure pop_request();
begin
  for i := 1 to REQUEST_DEPTH-1 do
    if i < requests_n then
      requests[i-1] := requests[i];
    end;
  end;
  undefine requests[requests_n-1];
  requests_n := requests_n - 1;
end;

procedure pop_read();
begin
  for i := 1 to OUTSTANDING-1 do
    if i < reads_n then
      reads[i-1] := reads[i];
    end;
  end;
  undefine reads[reads_n-1];
  reads_n := reads_n - 1;
  read_beat := 0;
end;

procedure pop_beat();
begin
  for i := 1 to BEAT_DEPTH-1 do
    if i < beats_n then
      beats[i-1] := beats[i];
    end;
  end;
  undefine beats[beats_n-1];
  beats_n := beats_n - 1;
end;

procedure pop_fill_order();
begin
  for i := 1 to WINDOW-1 do
    if i < fill_order_n then
      fill_order[i-1] := fill_order[i];
    end;
  end;
  undefine fill_order[fill_order_n-1];
  fill_order_n := fill_order_n - 1;
end;

procedure clear_next();
begin
  next_state := NO_UNIT;
  undefine next_tiles;
  undefine next_slots;
  undefine next_index;
end;

procedure clear_run();
begin
  run_state := IDLE;
  undefine run_tiles;
  undefine run_slots;
end;

-- Core-domain reset, also the state at power-up
procedure reset_core();
begin
  for s : slot_t do
    clear_slot(s);
  end;
  clear_fill_order();
  clear_next();
  clear_run();
  picture := BETWEEN;
  written := false;
  outstanding := 0;
  damaged := false;
  reference_bad := true;
  fresh := true;
end;

-- ---------------------------------------------------------------------------
-- Start
-- ---------------------------------------------------------------------------

startstate "power-up"
begin
  reset_core();
  picture_gen := 0;
  clear_requests();
  reads_n := 0;
  undefine reads;
  read_beat := 0;
  clear_beats();
  output_fifo := 0;
  undefine output_gen;
  fabric_write := 0;
  for g : gen_t do
    landed[g] := false;
  end;
  response_n := 0;
  core_port_low := false;
  core_held := false;
  core_seen_m := false;
  draining := false;
  drain_sync := true;
  memory_reset := false;
  memory_down := false;
  down_handled := false;
  quiet := false;
end;

-- Once the environment goes quiet no reset is asserted again, so progress
-- from that point must come from the protocol alone
rule "resets stop"
  !quiet
==>
begin
  quiet := true;
end;

-- ---------------------------------------------------------------------------
-- Pictures
-- ---------------------------------------------------------------------------

rule "picture start"
  picture = BETWEEN & !core_held
==>
begin
  assert outstanding = 0 "picture started with write responses outstanding";
  for s : slot_t do
    if tag[s].state = PENDING then
      error "picture start with a fill in flight";
    end;
    clear_slot(s);
  end;
  reference_bad := damaged | fresh;
  fresh := false;
  picture_gen := 1 - picture_gen;
  landed[picture_gen] := false;
  damaged := false;
  written := false;
  picture := ACTIVE;
end;

ruleset t0 : tile_t; t1 : tile_t do
  rule "unit arrives"
    picture = ACTIVE & !core_held & next_state = NO_UNIT & t0 != t1
  ==>
  begin
    next_state := RESOLVING;
    next_tiles[0] := t0;
    next_tiles[1] := t1;
    next_index := 0;
  end;
end;

rule "write issued"
  picture = ACTIVE & !core_held & !memory_down & !core_port_low & !written
==>
begin
  written := true;
  outstanding := 1;
  output_fifo := 1;
  output_gen := picture_gen;
end;

rule "picture flushed"
  picture = ACTIVE & !core_held & written & next_state = NO_UNIT & run_state != RUNNING
==>
begin
  picture := ENDING;
end;

rule "picture complete"
  picture = ENDING & !core_held & outstanding = 0
==>
begin
  picture := BETWEEN;
end;

-- ---------------------------------------------------------------------------
-- Window resolution and unit take
-- ---------------------------------------------------------------------------

rule "lookup hit"
  next_state = RESOLVING & !core_held & !memory_down &
  exists s : slot_t do
    tag[s].state != INVALID & tag[s].tile = next_tiles[next_index]
  endexists
==>
begin
  for s : slot_t do
    if tag[s].state != INVALID & tag[s].tile = next_tiles[next_index] then
      next_slots[next_index] := s;
    end;
  end;
  if next_index = WINDOW-1 then
    next_state := RESOLVED;
    undefine next_index;
  else
    next_index := next_index + 1;
  end;
end;

ruleset victim : slot_t do
  rule "lookup miss"
    next_state = RESOLVING & !core_held & !memory_down &
    !exists s : slot_t do
      tag[s].state != INVALID & tag[s].tile = next_tiles[next_index]
    endexists &
    tag[victim].state != PENDING & !pinned(victim)
  ==>
  var tile : tile_t;
  begin
    tile := next_tiles[next_index];
    clear_slot(victim);
    tag[victim].state := PENDING;
    tag[victim].tile := tile;
    fill_progress[victim] := 0;
    fill_order[fill_order_n] := victim;
    fill_order_n := fill_order_n + 1;
    for r : row_t do
      requests[requests_n].slot := victim;
      requests[requests_n].row := r;
      requests[requests_n].tile := tile;
      requests_n := requests_n + 1;
    end;
    next_slots[next_index] := victim;
    if next_index = WINDOW-1 then
      next_state := RESOLVED;
      undefine next_index;
    else
      next_index := next_index + 1;
    end;
  end;
end;

rule "no victim"
  next_state = RESOLVING & !core_held & !memory_down &
  !exists s : slot_t do
    tag[s].state != INVALID & tag[s].tile = next_tiles[next_index]
  endexists &
  forall s : slot_t do
    tag[s].state = PENDING | pinned(s)
  endforall
==>
begin
  error "miss with no slot free to evict";
end;

rule "unit take"
  next_state = RESOLVED & run_state != RUNNING & !core_held &
  forall i : window_t do
    tag[next_slots[i]].state = VALID
  endforall
==>
begin
  run_state := RUNNING;
  run_tiles := next_tiles;
  run_slots := next_slots;
  clear_next();
end;

rule "unit done"
  run_state = RUNNING & !core_held
==>
begin
  run_state := DONE;
  undefine run_tiles;
end;

-- ---------------------------------------------------------------------------
-- Fill path, memory side
-- ---------------------------------------------------------------------------

rule "read issued"
  !memory_reset & requests_n > 0 & reads_n < OUTSTANDING & !dropping()
==>
begin
  reads[reads_n] := requests[0];
  reads_n := reads_n + 1;
  pop_request();
end;

rule "read beat"
  !memory_reset & reads_n > 0 &
  (dropping() | core_port_low | beats_n < BEAT_DEPTH)
==>
var message : beat_message_t;
begin
  message.slot := reads[0].slot;
  message.row := reads[0].row;
  message.beat := read_beat;
  message.data.tile := reads[0].tile;

  -- a reference whose write has not landed reads as the picture before it
  if landed[1 - picture_gen] then
    message.data.gen := 1 - picture_gen;
  else
    message.data.gen := picture_gen;
  end;

  -- beats of a draining memory side, or met by a FIFO in reset, are dropped
  if !dropping() & !core_port_low then
    beats[beats_n] := message;
    beats_n := beats_n + 1;
  end;

  if read_beat = BEATS-1 then
    pop_read();
  else
    read_beat := read_beat + 1;
  end;
end;

-- ---------------------------------------------------------------------------
-- Fill path, core side
-- ---------------------------------------------------------------------------

rule "beat accepted"
  beats_n > 0 & !core_held
==>
var message : beat_message_t;
    word    : word_index_t;
begin
  message := beats[0];
  pop_beat();

  if tag[message.slot].state != PENDING then
    error "fill beat for a slot that is not pending";
  end;
  if fill_order_n = 0 | fill_order[0] != message.slot then
    error "fill beat out of request order";
  end;
  word := message.row * BEATS + message.beat;
  if fill_progress[message.slot] != word then
    error "fill beat out of order within its tile";
  end;
  if message.data.tile != tag[message.slot].tile then
    error "fill beat carries another tile";
  end;

  data[message.slot][message.row][message.beat] := message.data;
  if word = ROWS*BEATS-1 then
    tag[message.slot].state := VALID;
    undefine fill_progress[message.slot];
    pop_fill_order();
  else
    fill_progress[message.slot] := word + 1;
  end;
end;

-- ---------------------------------------------------------------------------
-- Write path
-- ---------------------------------------------------------------------------

rule "write burst"
  !memory_reset & output_fifo = 1 & fabric_write = 0 & !core_port_low
==>
begin
  landed[output_gen] := true;
  output_fifo := 0;
  undefine output_gen;
  fabric_write := 1;
end;

rule "write response"
  !memory_reset & fabric_write = 1 & response_n = 0
==>
begin
  fabric_write := 0;
  if !dropping() & !core_port_low then
    response_n := 1;
  end;
end;

rule "response counted"
  response_n = 1 & !core_held
==>
begin
  if outstanding = 0 then
    error "write response with no write outstanding";
  end;
  response_n := 0;
  outstanding := 0;
end;

-- ---------------------------------------------------------------------------
-- Memory-domain reset
-- ---------------------------------------------------------------------------

rule "memory reset asserted"
  !memory_reset & !quiet
==>
begin
  memory_reset := true;
  memory_down := true;
  down_handled := false;
  clear_requests();
  reads_n := 0;
  undefine reads;
  read_beat := 0;
  clear_beats();
  output_fifo := 0;
  undefine output_gen;
  fabric_write := 0;
  response_n := 0;
  core_seen_m := false;
  draining := false;
end;

rule "memory down seen by core"
  memory_down & !down_handled
==>
begin
  down_handled := true;

  -- pending tiles are lost and the window is resolved again
  for s : slot_t do
    if tag[s].state = PENDING then
      clear_slot(s);
    end;
  end;
  clear_fill_order();
  if next_state != NO_UNIT then
    next_state := RESOLVING;
    undefine next_slots;
    next_index := 0;
  end;

  -- unanswered writes are retired as lost
  if outstanding = 1 then
    outstanding := 0;
    damaged := true;
  end;
end;

rule "memory reset released"
  memory_reset & down_handled
==>
begin
  memory_reset := false;
  memory_down := false;
  down_handled := false;
end;

-- ---------------------------------------------------------------------------
-- Core-domain reset and drain
-- ---------------------------------------------------------------------------

rule "core reset asserted"
  !core_port_low & !quiet
==>
begin
  core_port_low := true;
  core_held := true;
  reset_core();
  clear_requests();
  clear_beats();
  output_fifo := 0;
  undefine output_gen;
  response_n := 0;
end;

rule "core reset seen by memory side"
  core_port_low & !core_seen_m & !memory_reset
==>
begin
  core_seen_m := true;
  draining := true;
end;

-- The port may rise only once the reset has reached the memory side and the
-- core's copy of the drain flag has caught up. This is what the minimum
-- reset length buys.
rule "core reset released"
  core_port_low & (memory_reset | core_seen_m) & drain_sync = drained()
==>
begin
  core_port_low := false;
end;

rule "core release seen by memory side"
  !core_port_low & core_seen_m & !memory_reset
==>
begin
  core_seen_m := false;
end;

rule "drain complete"
  draining & !memory_reset & fabric_idle() & !core_seen_m
==>
begin
  draining := false;
end;

rule "drain flag synchronized"
  drain_sync != drained()
==>
begin
  drain_sync := drained();
end;

rule "core leaves reset"
  core_held & !core_port_low & drain_sync
==>
begin
  core_held := false;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "data: a running window holds its tiles"
  run_state != RUNNING |
  forall i : window_t do
    tag[run_slots[i]].state = VALID &
    tag[run_slots[i]].tile = run_tiles[i] &
    forall r : row_t do
      forall b : beat_t do
        !isundefined(data[run_slots[i]][r][b].tile) &
        data[run_slots[i]][r][b].tile = run_tiles[i] &
        (reference_bad | data[run_slots[i]][r][b].gen != picture_gen)
      endforall
    endforall
  endforall;

invariant "ownership: every pending slot is pinned by the next window"
  forall s : slot_t do
    tag[s].state != PENDING | (next_state != NO_UNIT & pinned(s))
  endforall;

invariant "ownership: requests and beats in flight target their pending slot"
  (forall i : 0..REQUEST_DEPTH-1 do
     i >= requests_n |
     (tag[requests[i].slot].state = PENDING & tag[requests[i].slot].tile = requests[i].tile)
   endforall) &
  (forall i : 0..OUTSTANDING-1 do
     i >= reads_n | dropping() | core_port_low |
     (tag[reads[i].slot].state = PENDING & tag[reads[i].slot].tile = reads[i].tile)
   endforall) &
  (forall i : 0..BEAT_DEPTH-1 do
     i >= beats_n |
     (tag[beats[i].slot].state = PENDING & tag[beats[i].slot].tile = beats[i].data.tile)
   endforall);

invariant "writes: a response is owed only for a counted write"
  response_n + fabric_write + output_fifo <= outstanding | dropping() | core_held | memory_reset;

liveness "progress: every unit and picture can finish"
  picture = BETWEEN & !core_held & !core_port_low & !memory_reset;
