-- ===========================================================================
-- mcr_tag_pipeline.m : tag pipeline, unit queue and F stage, cycle by cycle
-- ===========================================================================

-- ---------------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------------

const
  SLOTS       : 4;
  TILES       : 3;
  WINDOW      : 2;
  QUEUE       : 2;
  MISS_DEPTH  : 2;
  ROWS        : 2;
  BEATS       : 2;
  OUTSTANDING : 2;
  WORDS       : WINDOW * ROWS * BEATS;

  -- Groups of a running window. With parts of one tile the model ran past
  -- five minutes at 2 groups, so a window is read for one group, and longer
  -- only while a fill write holds it.
  GROUPS      : 1;

  -- Cycles from fill-beat acceptance to the bank write, 1 or 2. The banks
  -- promise 1.
  WRITE_DELAY : 1;

  -- Set to false to let every queued unit start its lookups at once. With
  -- 5 tiles a unit behind the head then finds no victim.
  ADMISSION   : true;

  -- Inputs of a cycle: a window of two tiles, or a part of one tile
  IDLE        : 0;
  ARRIVAL     : 1;
  PICTURE     : 2;
  PART        : 3;

type
  slot_t      : 0..SLOTS-1;
  tile_t      : scalarset(TILES);
  row_t       : 0..ROWS-1;
  beat_t      : 0..BEATS-1;
  window_t    : 0..WINDOW-1;
  group_t     : 0..GROUPS-1;
  lane_word_t : 0..WORDS-1;
  word_t      : 0..ROWS*BEATS-1;
  bank_t      : 0..3;
  entry_t     : 0..QUEUE-1;
  queue_n_t   : 0..QUEUE;
  miss_n_t    : 0..MISS_DEPTH;
  read_n_t    : 0..OUTSTANDING;
  free_n_t    : 0..SLOTS;
  input_t     : IDLE..PART;
  size_t      : 1..WINDOW;

  tag_state_t : enum { INVALID, PENDING, VALID };

  tag_t : record
    state : tag_state_t;
    tile  : tile_t;
  end;

  unit_t : record
    size  : size_t;
    tiles : array [window_t] of tile_t;
    slots : array [window_t] of slot_t;
    pins  : array [slot_t] of boolean;
    done  : boolean;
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
  -- tag table, pins of the running unit and victim pointer
  tag           : array [slot_t] of tag_t;
  pin_run       : array [slot_t] of boolean;
  victim_ptr    : slot_t;

  -- unit queue, head first, and the lookup of the entry at resolve
  queue         : array [entry_t] of unit_t;
  queue_n       : queue_n_t;
  resolve       : queue_n_t;
  look_active   : boolean;
  look_index    : window_t;
  admit         : boolean;
  unit_valid    : boolean;

  -- F stage
  run_active    : boolean;
  run_size      : size_t;
  run_tiles     : array [window_t] of tile_t;
  run_slots     : array [window_t] of slot_t;
  run_group     : group_t;

  -- miss queue and its row counter
  misses        : array [0..MISS_DEPTH-1] of slot_t;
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

function pinned(s : slot_t) : boolean;
begin
  return pin_run[s] | exists k : entry_t do k < queue_n & queue[k].pins[s] endexists;
end;

function ready(k : entry_t) : boolean;
begin
  return k < queue_n & queue[k].done &
         forall s : slot_t do !queue[k].pins[s] | tag[s].state = VALID endforall;
end;

procedure clear_slot(s : slot_t);
begin
  tag[s].state := INVALID;
  undefine tag[s].tile;
  undefine data[s];
  undefine fill_progress[s];
end;

procedure clear_entry(k : entry_t);
begin
  undefine queue[k].size;
  undefine queue[k].tiles;
  undefine queue[k].slots;
  for s : slot_t do
    queue[k].pins[s] := false;
  end;
  queue[k].done := false;
end;

procedure pop_unit();
begin
  for k := 1 to QUEUE-1 do
    if k < queue_n then
      queue[k-1] := queue[k];
    end;
  end;
  clear_entry(queue_n-1);
  queue_n := queue_n - 1;
end;

procedure pop_miss();
begin
  for i := 1 to MISS_DEPTH-1 do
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
  end;
  victim_ptr := 0;
  for k : entry_t do
    clear_entry(k);
  end;
  queue_n := 0;
  resolve := 0;
  look_active := false;
  undefine look_index;
  admit := false;
  unit_valid := false;
  run_active := false;
  undefine run_size;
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

-- A unit's window is two distinct tiles, or one tile for a part of a split
-- unit, and tiles are symmetric. Every word
-- of the running window that is not in the bank being written is checked in
-- every cycle, which covers every footprint order, and a fill write may hold
-- the group. The F stage may decline a unit that it could take, which covers
-- every stall of the hit path.
ruleset input : input_t; first : tile_t; second : tile_t; beat_offered : boolean;
        down_next : boolean; group_held : boolean; take_offered : boolean do
  rule "cycle"
    ((input = ARRIVAL) = (first != second)) &
    !(quiet & down_next) &
    !(input = PICTURE & (queue_n != 0 | run_active)) &
    !((input = ARRIVAL | input = PART) & queue_n = QUEUE) &
    !(beat_offered & (reads_n = 0 | memory_down)) &
    !(group_held & (!bank_write_on[WRITE_DELAY] | (!run_active & !take_offered))) &
    !(take_offered & (!unit_valid | run_active))
  ==>
  var
    busy_bank   : bank_t;
    busy        : boolean;
    take        : boolean;
    next_valid  : boolean;
    looked      : boolean;
    free        : free_n_t;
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
    accepted    : bank_write_t;
    accepted_on : boolean;
    old_pending : array [slot_t] of boolean;
    old_pinned  : array [slot_t] of boolean;
  begin
    for s : slot_t do
      old_pending[s] := tag[s].state = PENDING;
      old_pinned[s] := pinned(s);
    end;

    -- admission count and the next unit_valid, from this cycle's registers
    free := 0;
    for s : slot_t do
      if !old_pending[s] & !old_pinned[s] then
        free := free + 1;
      end;
    end;
    take := take_offered;
    if take then
      next_valid := QUEUE > 1 & ready(1);
    else
      next_valid := ready(0);
    end;
    looked := false;

    -- bank write of a beat accepted WRITE_DELAY cycles ago
    landing_on := bank_write_on[WRITE_DELAY];
    if landing_on then
      landing := bank_write[WRITE_DELAY];
      busy_bank := bank(landing.row, landing.beat);
    else
      undefine landing;
      undefine busy_bank;
    end;
    accepted_on := false;
    undefine accepted;

    -- unit take: the running unit's pins are released
    if take then
      if !queue[0].done then
        error "take of a unit that is not resolved";
      end;
      for k : window_t do
        if k < queue[0].size & tag[queue[0].slots[k]].state != VALID then
          error "take of a unit whose tiles are not all valid";
        end;
      end;
      run_active := true;
      run_size := queue[0].size;
      run_tiles := queue[0].tiles;
      run_slots := queue[0].slots;
      run_group := 0;
      for s : slot_t do
        pin_run[s] := queue[0].pins[s];
      end;
      pop_unit();
      resolve := resolve - 1;
    end;

    -- F stage reads
    if run_active then
      for w : lane_word_t do
        i := w / (ROWS * BEATS);
        r := (w / BEATS) % ROWS;
        b := w % BEATS;
        busy := i >= run_size;
        if !busy & landing_on then
          busy := busy_bank = bank(r, b);
        end;
        if !busy then
          slot := run_slots[i];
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
        end;
      end;
      if !group_held then
        if run_group = GROUPS-1 then
          run_active := false;
          undefine run_size;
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

      -- memory reset: pending tiles are dropped and every queued unit is
      -- resolved again from its first tile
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
      for k : entry_t do
        if k < queue_n then
          undefine queue[k].slots;
          for s : slot_t do
            queue[k].pins[s] := false;
          end;
          queue[k].done := false;
        end;
      end;
      resolve := 0;
      look_active := false;
      undefine look_index;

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

      -- one lookup a cycle, pinning each slot as it is resolved; a miss
      -- waits while the miss queue is full
      if look_active then
        hit := false;
        for s : slot_t do
          if tag[s].state != INVALID & tag[s].tile = queue[resolve].tiles[look_index] then
            hit := true;
            slot := s;
          end;
        end;
        if hit | misses_n < MISS_DEPTH then
          looked := true;
          if !hit then
            found := false;
            for k : slot_t do
              candidate := (victim_ptr + k) % SLOTS;
              if !found & !old_pending[candidate] & !old_pinned[candidate] then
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
            tag[victim].tile := queue[resolve].tiles[look_index];
            fill_progress[victim] := 0;
            misses[misses_n] := victim;
            misses_n := misses_n + 1;
            victim_ptr := (victim + 1) % SLOTS;
          end;
          queue[resolve].slots[look_index] := slot;
          queue[resolve].pins[slot] := true;
          if look_index = queue[resolve].size-1 then
            queue[resolve].done := true;
            resolve := resolve + 1;
            look_active := false;
            undefine look_index;
          else
            look_index := look_index + 1;
          end;
        end;

      -- a unit behind the head starts only while a whole window is free
      elsif resolve < queue_n & (resolve = 0 | admit | !ADMISSION) then
        look_active := true;
        look_index := 0;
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

    -- a new unit enters the queue tail
    if input = ARRIVAL then
      queue[queue_n].size := 2;
      queue[queue_n].tiles[0] := first;
      queue[queue_n].tiles[1] := second;
      queue_n := queue_n + 1;
    end;
    if input = PART then
      queue[queue_n].size := 1;
      queue[queue_n].tiles[0] := first;
      queue_n := queue_n + 1;
    end;

    -- picture start invalidates every tag
    if input = PICTURE then
      for s : slot_t do
        if old_pending[s] then
          error "picture start with a fill in flight";
        end;
        clear_slot(s);
        pin_run[s] := false;
      end;
    end;

    admit := !looked & free >= WINDOW;
    unit_valid := !memory_down & next_valid;
    memory_down := down_next;
  end;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "ownership: every pending slot is pinned by a queued window"
  forall s : slot_t do
    tag[s].state != PENDING |
    (!pin_run[s] & exists k : entry_t do k < queue_n & queue[k].pins[s] endexists)
  endforall;

invariant "ownership: misses and reads in flight target their pending slot"
  (forall k : 0..MISS_DEPTH-1 do
     k >= misses_n | tag[misses[k]].state = PENDING
   endforall) &
  (forall k : 0..OUTSTANDING-1 do
     k >= reads_n |
     (tag[reads[k].slot].state = PENDING & tag[reads[k].slot].tile = reads[k].tile)
   endforall);

invariant "data: a resolved window keeps its slots pinned and tagged"
  forall k : entry_t do
    k >= queue_n | !queue[k].done |
    forall w : window_t do
      w >= queue[k].size |
      queue[k].pins[queue[k].slots[w]] &
      tag[queue[k].slots[w]].state != INVALID &
      tag[queue[k].slots[w]].tile = queue[k].tiles[w]
    endforall
  endforall;

invariant "data: the running window is pinned"
  !run_active |
  forall k : window_t do k >= run_size | pin_run[run_slots[k]] endforall;

invariant "order: units are resolved in queue order"
  resolve <= queue_n &
  forall k : entry_t do
    k >= queue_n | queue[k].done = (k < resolve)
  endforall;

liveness "progress: every unit is taken and finished"
  queue_n = 0 & !run_active;
