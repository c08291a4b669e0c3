-- ===========================================================================
-- mcr_tag_pipeline.m : tag pipeline and F stage, cycle by cycle
-- ===========================================================================

-- ---------------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------------

const
  SLOTS       : 4;
  TILES       : 3;
  WINDOW      : 2;
  ROWS        : 2;
  BEATS       : 2;
  OUTSTANDING : 2;
  WORDS       : WINDOW * ROWS * BEATS;
  GROUPS      : 4;

  -- Cycles from fill-beat acceptance to the bank write, 1 or 2. The banks
  -- promise 1.
  WRITE_DELAY : 1;

type
  slot_t      : 0..SLOTS-1;
  tile_t      : 0..TILES-1;
  row_t       : 0..ROWS-1;
  beat_t      : 0..BEATS-1;
  window_t    : 0..WINDOW-1;
  group_t     : 0..GROUPS-1;
  lane_word_t : 0..WORDS-1;
  word_t      : 0..ROWS*BEATS-1;
  bank_t      : 0..3;
  miss_n_t    : 0..WINDOW;
  read_n_t    : 0..OUTSTANDING;

  -- 0 idle, 1 to 6 a window of two tiles, 7 picture start
  input_t     : 0..7;

  tag_state_t : enum { INVALID, PENDING, VALID };
  next_t      : enum { NO_UNIT, RESOLVING, RESOLVED };

  tag_t : record
    state : tag_state_t;
    tile  : tile_t;
  end;

  read_t : record
    slot : slot_t;
    row  : row_t;
    tile : tile_t;
  end;

  bank_write_t : record
    slot : slot_t;
    row  : row_t;
    beat : beat_t;
    tile : tile_t;
  end;

-- ---------------------------------------------------------------------------
-- Registers
-- ---------------------------------------------------------------------------

var
  -- tag table, pins and victim pointer
  tag           : array [slot_t] of tag_t;
  pin_run       : array [slot_t] of boolean;
  pin_next      : array [slot_t] of boolean;
  victim_ptr    : slot_t;

  -- window table of the unit being resolved
  next_state    : next_t;
  next_tiles    : array [window_t] of tile_t;
  next_slots    : array [window_t] of slot_t;
  next_index    : window_t;

  -- F stage
  run_active    : boolean;
  run_tiles     : array [window_t] of tile_t;
  run_slots     : array [window_t] of slot_t;
  run_group     : group_t;

  -- miss queue and its row counter
  misses        : array [window_t] of slot_t;
  misses_n      : miss_n_t;
  request_row   : row_t;

  -- fill reads in flight, oldest first
  reads         : array [0..OUTSTANDING-1] of read_t;
  reads_n       : read_n_t;
  read_beat     : beat_t;

  -- accepted beats on their way into the banks
  bank_write    : array [1..2] of bank_write_t;
  bank_write_on : array [1..2] of boolean;
  data          : array [slot_t] of array [row_t] of array [beat_t] of tile_t;

  -- memory reset level, checker state
  memory_down   : boolean;
  fill_progress : array [slot_t] of word_t;
  quiet         : boolean;

-- ---------------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------------

function bank(r : row_t; b : beat_t) : bank_t;
begin
  return (r % 2) * 2 + (b % 2);
end;

function first_tile(input : input_t) : tile_t;
begin
  return (input - 1) / 2;
end;

function second_tile(input : input_t) : tile_t;
var t : tile_t;
begin
  t := (input - 1) % 2;
  if t >= first_tile(input) then
    return t + 1;
  end;
  return t;
end;

procedure clear_slot(s : slot_t);
begin
  tag[s].state := INVALID;
  undefine tag[s].tile;
  undefine data[s];
  undefine fill_progress[s];
end;

procedure pop_miss();
begin
  for i := 1 to WINDOW-1 do
    if i < misses_n then
      misses[i-1] := misses[i];
    end;
  end;
  undefine misses[misses_n-1];
  misses_n := misses_n - 1;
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
end;

-- ---------------------------------------------------------------------------
-- Start
-- ---------------------------------------------------------------------------

startstate "reset"
begin
  for s : slot_t do
    clear_slot(s);
    pin_run[s] := false;
    pin_next[s] := false;
  end;
  victim_ptr := 0;
  next_state := NO_UNIT;
  undefine next_tiles;
  undefine next_slots;
  undefine next_index;
  run_active := false;
  undefine run_tiles;
  undefine run_slots;
  undefine run_group;
  misses_n := 0;
  undefine misses;
  request_row := 0;
  reads_n := 0;
  undefine reads;
  read_beat := 0;
  for d : 1..2 do
    bank_write_on[d] := false;
  end;
  undefine bank_write;
  memory_down := false;
  quiet := false;
end;

rule "resets stop"
  !quiet
==>
begin
  quiet := true;
end;

-- ---------------------------------------------------------------------------
-- One clock cycle
-- ---------------------------------------------------------------------------

-- The lanes may ask for any word of the window in any cycle, which covers
-- every footprint order.
ruleset input : input_t; beat_offered : boolean; down_next : boolean;
        lane_word : lane_word_t do
  rule "cycle"
    !(quiet & down_next) &
    !(input = 7 & (next_state != NO_UNIT | run_active)) &
    !(beat_offered & (reads_n = 0 | memory_down)) &
    !(lane_word != 0 & !run_active & next_state != RESOLVED) &
    !(input >= 1 & input <= 6 & next_state != NO_UNIT &
      !(next_state = RESOLVED & !run_active))
  ==>
  var
    busy_bank   : bank_t;
    busy        : boolean;
    take        : boolean;
    i           : window_t;
    r           : row_t;
    b           : beat_t;
    slot        : slot_t;
    hit         : boolean;
    found       : boolean;
    victim      : slot_t;
    candidate   : slot_t;
    word        : word_t;
    landing     : bank_write_t;
    landing_on  : boolean;
    arriving    : boolean;
    accepted    : bank_write_t;
    accepted_on : boolean;
    old_pending : array [slot_t] of boolean;
  begin
    for s : slot_t do
      old_pending[s] := tag[s].state = PENDING;
    end;

    -- bank write of a beat accepted WRITE_DELAY cycles ago
    landing_on := bank_write_on[WRITE_DELAY];
    if landing_on then
      landing := bank_write[WRITE_DELAY];
      busy_bank := bank(landing.row, landing.beat);
    else
      undefine landing;
      undefine busy_bank;
    end;
    busy := false;
    accepted_on := false;
    undefine accepted;

    -- unit take: the F stage starts the resolved unit once every tile is valid
    take := !run_active & next_state = RESOLVED &
            forall k : window_t do tag[next_slots[k]].state = VALID endforall;
    arriving := input >= 1 & input <= 6 & (next_state = NO_UNIT | take);
    if take then
      run_active := true;
      run_tiles := next_tiles;
      run_slots := next_slots;
      run_group := 0;
      for s : slot_t do
        pin_run[s] := pin_next[s];
        pin_next[s] := false;
      end;
      next_state := NO_UNIT;
      undefine next_tiles;
      undefine next_slots;
      undefine next_index;
    end;

    -- F stage read, held for one cycle by a fill write to the same bank
    if run_active then
      i := lane_word / (ROWS * BEATS);
      r := (lane_word / BEATS) % ROWS;
      b := lane_word % BEATS;
      slot := run_slots[i];
      if landing_on then
        busy := busy_bank = bank(r, b);
      end;
      if !busy then
        if tag[slot].state != VALID then
          error "lane read of a slot that is not valid";
        end;
        if tag[slot].tile != run_tiles[i] then
          error "lane read of a slot that holds another tile";
        end;
        if isundefined(data[slot][r][b]) then
          error "lane read of a word not yet written";
        end;
        if data[slot][r][b] != run_tiles[i] then
          error "lane read of a stale word";
        end;
        if run_group = GROUPS-1 then
          run_active := false;
          undefine run_tiles;
          undefine run_slots;
          undefine run_group;
        else
          run_group := run_group + 1;
        end;
      end;
    end;

    if landing_on then
      data[landing.slot][landing.row][landing.beat] := landing.tile;
    end;

    if memory_down then

      -- memory reset: pending tiles are dropped and the window resolved again
      for s : slot_t do
        if old_pending[s] then
          clear_slot(s);
        end;
      end;
      misses_n := 0;
      undefine misses;
      request_row := 0;
      reads_n := 0;
      undefine reads;
      read_beat := 0;
      if next_state != NO_UNIT then
        next_state := RESOLVING;
        undefine next_slots;
        next_index := 0;
        for s : slot_t do
          pin_next[s] := false;
        end;
      end;

    else

      -- fill beat from the head read
      if beat_offered then
        slot := reads[0].slot;
        r := reads[0].row;
        b := read_beat;
        if !old_pending[slot] then
          error "fill beat for a slot that is not pending";
        end;
        if tag[slot].tile != reads[0].tile then
          error "fill beat for a slot that holds another tile";
        end;
        word := r * BEATS + b;
        if fill_progress[slot] != word then
          error "fill beat out of order";
        end;
        accepted.slot := slot;
        accepted.row := r;
        accepted.beat := b;
        accepted.tile := reads[0].tile;
        accepted_on := true;
        if word = ROWS*BEATS-1 then
          tag[slot].state := VALID;
          undefine fill_progress[slot];
        else
          fill_progress[slot] := word + 1;
        end;
        if b = BEATS-1 then
          pop_read();
          read_beat := 0;
        else
          read_beat := read_beat + 1;
        end;
      end;

      -- row request from the head miss
      if misses_n > 0 & reads_n < OUTSTANDING then
        reads[reads_n].slot := misses[0];
        reads[reads_n].row := request_row;
        reads[reads_n].tile := tag[misses[0]].tile;
        reads_n := reads_n + 1;
        if request_row = ROWS-1 then
          pop_miss();
          request_row := 0;
        else
          request_row := request_row + 1;
        end;
      end;

      -- one window lookup a cycle, pinning each slot as it is resolved
      if next_state = RESOLVING then
        hit := false;
        for s : slot_t do
          if tag[s].state != INVALID & tag[s].tile = next_tiles[next_index] then
            hit := true;
            slot := s;
          end;
        end;
        if !hit then
          found := false;
          for k : slot_t do
            candidate := (victim_ptr + k) % SLOTS;
            if !found & !old_pending[candidate] & !pin_run[candidate] & !pin_next[candidate] then
              found := true;
              victim := candidate;
            end;
          end;
          if !found then
            error "miss with no slot free to evict";
          end;
          slot := victim;
          clear_slot(victim);
          tag[victim].state := PENDING;
          tag[victim].tile := next_tiles[next_index];
          fill_progress[victim] := 0;
          misses[misses_n] := victim;
          misses_n := misses_n + 1;
          victim_ptr := (victim + 1) % SLOTS;
        end;
        next_slots[next_index] := slot;
        pin_next[slot] := true;
        if next_index = WINDOW-1 then
          next_state := RESOLVED;
          undefine next_index;
        else
          next_index := next_index + 1;
        end;
      end;

    end;

    -- advance the bank write delay line
    if WRITE_DELAY = 2 & bank_write_on[1] then
      bank_write[2] := bank_write[1];
      bank_write_on[2] := true;
    else
      undefine bank_write[2];
      bank_write_on[2] := false;
    end;
    bank_write_on[1] := accepted_on;
    if accepted_on then
      bank_write[1] := accepted;
    else
      undefine bank_write[1];
    end;

    -- a new unit enters the window table
    if arriving then
      next_state := RESOLVING;
      next_tiles[0] := first_tile(input);
      next_tiles[1] := second_tile(input);
      next_index := 0;
    end;

    -- picture start invalidates every tag
    if input = 7 then
      for s : slot_t do
        if old_pending[s] then
          error "picture start with a fill in flight";
        end;
        clear_slot(s);
      end;
    end;

    memory_down := down_next;
  end;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "ownership: every pending slot is pinned by the window being resolved"
  forall s : slot_t do
    tag[s].state != PENDING | (pin_next[s] & !pin_run[s])
  endforall;

invariant "ownership: misses and reads in flight target their pending slot"
  (forall k : window_t do
     k >= misses_n | tag[misses[k]].state = PENDING
   endforall) &
  (forall k : 0..OUTSTANDING-1 do
     k >= reads_n |
     (tag[reads[k].slot].state = PENDING & tag[reads[k].slot].tile = reads[k].tile)
   endforall);

invariant "data: the running window is pinned"
  !run_active |
  forall k : window_t do pin_run[run_slots[k]] endforall;

liveness "progress: every unit is taken and finished"
  next_state = NO_UNIT & !run_active;
