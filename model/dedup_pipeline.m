-- ============================================================================
-- dedup_pipeline.m: cycle model of the forwarding dedup pipeline
-- ============================================================================
--
-- Left out: the log and its two macros, the memory test port, drop_enable,
-- counters, the payload and arrival time, and the register stage on
-- out_ready. There are 2 channels, a 3-bit sequence space and a window of 1
-- entry. The RX FIFO always holds a whole message when the top starts one,
-- or nothing. Buffer entries carry a checker tag, the rank of their message
-- among the accepted messages still in the partition, which the RTL lacks.

const
  CHANNELS        : 2;
  SEQUENCES       : 8;
  HALF            : 4;
  WINDOW          : 1;
  BEATS           : 6;
  HEADER_SPACING  : 8;
  WRITEBACK_CYCLE : 5;
  WRITEBACK_LIMIT : 8;
  BUFFER          : 9;
  RANKS           : BUFFER / BEATS + 3;
  CALM            : 6;
  HEADER_GATED    : true;
  BUBBLES         : false;

type
  channel_t  : scalarset (CHANNELS);
  plane_t    : scalarset (2);
  sequence_t : 0..SEQUENCES-1;
  delta_t    : -HALF..HALF-1;
  beat_t     : 0..BEATS-1;
  slot_t     : 0..BUFFER-1;
  rank_t     : 0..RANKS-1;

  window_t : record
    valid : boolean;
    head  : sequence_t;
    seen  : array [0..WINDOW-1] of boolean;
  end;

  windows_t : array [plane_t] of window_t;

  beat_register_t : record
    valid    : boolean;
    beat     : beat_t;
    channel  : channel_t;
    plane    : plane_t;
    sequence : sequence_t;
  end;

  verdict_t : enum { ACCEPT, DROP };

  message_t : record
    valid    : boolean;
    channel  : channel_t;
    plane    : plane_t;
    sequence : sequence_t;
  end;

var
  -- RX FIFO read side in the top
  top_next_beat : 0..BEATS+1;
  top_channel   : channel_t;
  top_plane     : plane_t;
  top_sequence  : sequence_t;
  header_age    : 0..HEADER_SPACING;
  pins          : beat_register_t;

  -- forwarding input
  in_ready      : boolean;
  expecting     : 0..BEATS-1;
  input         : beat_register_t;

  -- dedup stages
  busy          : boolean;
  busy_channel  : channel_t;
  dedup_age     : 0..WRITEBACK_LIMIT;
  macro_output  : record valid : boolean; data : windows_t; end;
  pin_data      : record valid : boolean; data : windows_t; end;
  compare       : record valid : boolean; plane : plane_t; sequence : sequence_t; end;
  writeback     : record
                    valid       : boolean;
                    channel     : channel_t;
                    plane       : plane_t;
                    verdict     : verdict_t;
                    own         : window_t;
                    clear_other : boolean;
                  end;
  table         : array [channel_t] of windows_t;

  -- output buffer
  count         : 0..BUFFER;
  buffer        : array [slot_t] of record beat : beat_t; rank : rank_t; end;
  unjudged      : 0..BEATS;
  accepted_rank : rank_t;
  dropping      : boolean;

  -- checker: sequential reference, arrival order and rate
  reference     : array [channel_t] of windows_t;
  accepted      : 0..RANKS;
  expect_beat   : beat_t;
  calm          : 0..CALM;

-- ============================================================================
-- Duplicate drop rule
-- ============================================================================

function delta (a : sequence_t; b : sequence_t) : delta_t;
var
  x : -SEQUENCES..SEQUENCES;
begin
  x := a - b;
  if x >= HALF then
    x := x - SEQUENCES;
  elsif x < -HALF then
    x := x + SEQUENCES;
  endif;
  return x;
end;

function has_seen (w : window_t; s : sequence_t) : boolean;
var
  d : delta_t;
begin
  if !w.valid then
    return false;
  endif;
  d := delta(s, w.head);
  if d = 0 then
    return true;
  elsif d >= -WINDOW & d <= -1 then
    return w.seen[-d-1];
  else
    return false;
  endif;
end;

function other (p : plane_t) : plane_t;
begin
  for q : plane_t do
    if q != p then
      return q;
    endif;
  endfor;
end;

function decide (w : windows_t; p : plane_t; s : sequence_t) : verdict_t;
begin
  if has_seen(w[p], s) | has_seen(w[other(p)], s) | (w[p].valid & delta(s, w[p].head) < -WINDOW) then
    return DROP;
  else
    return ACCEPT;
  endif;
end;

function updated (w : window_t; s : sequence_t) : window_t;
var
  result : window_t;
  own    : delta_t;
begin
  result := w;
  if !w.valid then
    result.valid := true;
    result.head := s;
    for k : 0..WINDOW-1 do
      result.seen[k] := false;
    endfor;
    return result;
  endif;

  own := delta(s, w.head);
  if own > 0 then
    for k : 0..WINDOW-1 do
      if k < own - 1 then
        result.seen[k] := false;
      elsif k = own - 1 then
        result.seen[k] := true;
      else
        result.seen[k] := w.seen[k - own];
      endif;
    endfor;
    result.head := s;
  elsif own >= -WINDOW & own <= -1 then
    result.seen[-own-1] := true;
  endif;
  return result;
end;

function clears_other (w : windows_t; p : plane_t; s : sequence_t) : boolean;
begin
  return w[other(p)].valid & delta(s, w[other(p)].head) > WINDOW;
end;

procedure empty_window (var w : window_t);
begin
  w.valid := false;
  undefine w.head;
  undefine w.seen;
end;

-- ============================================================================
-- Helpers
-- ============================================================================

procedure clear_beat (var r : beat_register_t);
begin
  undefine r;
  r.valid := false;
end;

function header_possible () : boolean;
begin
  return top_next_beat = BEATS + 1 & header_age = HEADER_SPACING & (!pins.valid | in_ready)
         & (!HEADER_GATED | in_ready);
end;

function beat_possible () : boolean;
begin
  return top_next_beat >= 1 & top_next_beat <= BEATS - 1 & (!pins.valid | in_ready);
end;

function drained () : boolean;
begin
  return top_next_beat = BEATS + 1 & !pins.valid & !input.valid & !busy & count = 0;
end;

-- ============================================================================
-- Canonical sequence frame
-- ============================================================================

-- The rule sees only differences of sequences within one channel, so every
-- sequence of a channel is shifted by the same amount to bring the first
-- valid head of its reference window, or its message in flight, to 0.

function shifted (s : sequence_t; r : sequence_t) : sequence_t;
begin
  return (s + SEQUENCES - r) % SEQUENCES;
end;

procedure shift_windows (var w : windows_t; r : sequence_t);
begin
  for p : plane_t do
    if w[p].valid then
      w[p].head := shifted(w[p].head, r);
    endif;
  endfor;
end;

procedure normalize ();
var
  r     : sequence_t;
  found : boolean;
begin
  for c : channel_t do
    found := false;
    for p : plane_t do
      if !found & reference[c][p].valid then
        r := reference[c][p].head;
        found := true;
      endif;
    endfor;
    if !found & busy & busy_channel = c & compare.valid then
      r := compare.sequence;
      found := true;
    endif;
    if !found & busy & busy_channel = c & input.valid & input.beat = 1 then
      r := input.sequence;
      found := true;
    endif;
    if !found & top_next_beat >= 1 & top_next_beat <= BEATS & top_channel = c then
      r := top_sequence;
      found := true;
    endif;

    if found & r != 0 then
      shift_windows(table[c], r);
      shift_windows(reference[c], r);
      if top_next_beat >= 1 & top_next_beat <= BEATS & top_channel = c then
        top_sequence := shifted(top_sequence, r);
        if pins.valid & pins.beat = 1 then
          pins.sequence := shifted(pins.sequence, r);
        endif;
      endif;
      if busy & busy_channel = c then
        if input.valid & input.beat = 1 then
          input.sequence := shifted(input.sequence, r);
        endif;
        if compare.valid then
          compare.sequence := shifted(compare.sequence, r);
        endif;
        if macro_output.valid then
          shift_windows(macro_output.data, r);
        endif;
        if pin_data.valid then
          shift_windows(pin_data.data, r);
        endif;
        if writeback.valid & writeback.own.valid then
          writeback.own.head := shifted(writeback.own.head, r);
        endif;
      endif;
    endif;
  endfor;
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "reset"
begin
  top_next_beat := BEATS + 1;
  undefine top_channel;
  undefine top_plane;
  undefine top_sequence;
  header_age := HEADER_SPACING;
  clear_beat(pins);

  in_ready := true;
  expecting := 0;
  clear_beat(input);

  busy := false;
  undefine busy_channel;
  dedup_age := 0;
  undefine macro_output;
  macro_output.valid := false;
  undefine pin_data;
  pin_data.valid := false;
  undefine compare;
  compare.valid := false;
  undefine writeback;
  writeback.valid := false;
  for c : channel_t do
    for p : plane_t do
      empty_window(table[c][p]);
      empty_window(reference[c][p]);
    endfor;
  endfor;

  count := 0;
  undefine buffer;
  unjudged := 0;
  undefine accepted_rank;
  dropping := false;

  accepted := 0;
  expect_beat := 0;
  calm := 0;
end;

-- ============================================================================
-- One clk_core cycle
-- ============================================================================

-- The stages are evaluated from the egress back to the FIFO, so every stage
-- reads its source register before that register takes its next value. The
-- verdict stage goes first because its register releases the buffer head in
-- the same cycle.
procedure cycle (ready : boolean; bubble : boolean; message : message_t);
var
  read_now   : boolean;
  read_data  : windows_t;
  transfer   : boolean;
  can_read   : boolean;
  verdict    : verdict_t;
  next_input : beat_register_t;
  arriving   : beat_register_t;
begin
  read_now := input.valid & input.beat = 0;
  if read_now then
    read_data := table[input.channel];
  endif;

  -- macro ownership
  if read_now & writeback.valid then
    assert false "window read and write-back in one cycle";
  endif;

  -- each read follows the write-back of every earlier message
  if read_now then
    assert !busy "window read before the previous write-back";
  endif;

  -- cycle 5: verdict and write-back
  if writeback.valid then
    table[writeback.channel][writeback.plane] := writeback.own;
    if writeback.clear_other then
      empty_window(table[writeback.channel][other(writeback.plane)]);
    endif;

    if writeback.verdict = ACCEPT then
      assert accepted < RANKS "too many accepted messages for the checker";
      accepted_rank := accepted;
      accepted := accepted + 1;
      for k : slot_t do
        if k >= count - unjudged & k < count then
          buffer[k].rank := accepted_rank;
        endif;
      endfor;
    else
      for k : slot_t do
        if k >= count - unjudged & k < count then
          undefine buffer[k];
        endif;
      endfor;
      count := count - unjudged;
      dropping := true;
    endif;
    unjudged := 0;

    assert dedup_age < WRITEBACK_LIMIT "write-back later than 8 cycles after the header read";
    if !BUBBLES then
      assert dedup_age = WRITEBACK_CYCLE "write-back outside its cycle";
    endif;
    busy := false;
    undefine busy_channel;
    undefine writeback;
    writeback.valid := false;
  endif;

  -- egress, a message waits for its verdict
  if ready & count > 0 & count > unjudged then
    assert buffer[0].rank = 0 "message left out of arrival order";
    assert buffer[0].beat = expect_beat "beat left out of order";
    if expect_beat = BEATS - 1 then
      for k : slot_t do
        if k > 0 & k < count & !isundefined(buffer[k].rank) then
          buffer[k].rank := buffer[k].rank - 1;
        endif;
      endfor;
      accepted := accepted - 1;
      if !isundefined(accepted_rank) then
        if accepted_rank = 0 then
          undefine accepted_rank;
        else
          accepted_rank := accepted_rank - 1;
        endif;
      endif;
      expect_beat := 0;
    else
      expect_beat := expect_beat + 1;
    endif;
    for k : 0..BUFFER-2 do
      if k + 1 < count then
        buffer[k] := buffer[k+1];
      endif;
    endfor;
    undefine buffer[count-1];
    count := count - 1;
  endif;

  -- cycle 4: compare against both planes
  if compare.valid then
    assert pin_data.valid "compare without read data";
    assert !writeback.valid "compare while a write-back waits";
    assert pin_data.data = reference[busy_channel] "stale window read";

    verdict := decide(pin_data.data, compare.plane, compare.sequence);
    writeback.valid := true;
    writeback.channel := busy_channel;
    writeback.plane := compare.plane;
    writeback.verdict := verdict;
    writeback.own := updated(pin_data.data[compare.plane], compare.sequence);
    writeback.clear_other := clears_other(pin_data.data, compare.plane, compare.sequence);

    -- sequential reference in arrival order
    if writeback.clear_other then
      empty_window(reference[busy_channel][other(compare.plane)]);
    endif;
    reference[busy_channel][compare.plane] := writeback.own;

    undefine pin_data;
    pin_data.valid := false;
    undefine compare;
    compare.valid := false;
  endif;

  -- cycle 3: read data into the registers at the macro pins
  if macro_output.valid then
    pin_data.valid := true;
    pin_data.data := macro_output.data;
    undefine macro_output;
    macro_output.valid := false;
  endif;

  -- cycle 2: read both window macros at the channel's address
  if read_now then
    macro_output.valid := true;
    macro_output.data := read_data;
    busy := true;
    busy_channel := input.channel;
  endif;

  -- input register into the buffer, beat 1 into the compare stage
  if input.valid then
    if input.beat = 0 then
      undefine accepted_rank;
      dropping := false;
    endif;
    if input.beat = 1 then
      compare.valid := true;
      compare.plane := input.plane;
      compare.sequence := input.sequence;
    endif;
    if !dropping then
      assert count < BUFFER "output buffer overflow";
      buffer[count].beat := input.beat;
      if busy then
        unjudged := unjudged + 1;
      else
        buffer[count].rank := accepted_rank;
      endif;
      count := count + 1;
    endif;
  endif;

  -- partition input port
  transfer := pins.valid & in_ready;
  clear_beat(next_input);
  if transfer then
    next_input := pins;
    if pins.beat = 0 then
      expecting := BEATS - 1;
    else
      expecting := expecting - 1;
    endif;
  endif;
  input := next_input;

  -- RX FIFO read in the top, the CRC beat is read and discarded
  can_read := !pins.valid | transfer;
  if can_read then
    clear_beat(arriving);
    if top_next_beat >= 1 & top_next_beat <= BEATS - 1 & !bubble then
      arriving.valid := true;
      arriving.beat := top_next_beat;
      if top_next_beat = 1 then
        arriving.plane := top_plane;
        arriving.sequence := top_sequence;
      endif;
      top_next_beat := top_next_beat + 1;
    elsif top_next_beat = BEATS then
      top_next_beat := BEATS + 1;
      undefine top_channel;
      undefine top_plane;
      undefine top_sequence;
    elsif top_next_beat = BEATS + 1 & message.valid then
      arriving.valid := true;
      arriving.beat := 0;
      arriving.channel := message.channel;
      top_channel := message.channel;
      top_plane := message.plane;
      top_sequence := message.sequence;
      top_next_beat := 1;
      header_age := 0;
      dedup_age := 0;
    endif;
    pins := arriving;
  endif;

  if header_age < HEADER_SPACING then
    header_age := header_age + 1;
  endif;
  if dedup_age < WRITEBACK_LIMIT then
    dedup_age := dedup_age + 1;
  endif;

  normalize();

  -- a header is taken only when the whole message fits the buffer
  in_ready := expecting > 0 | count + (input.valid ? 1 : 0) + BEATS <= BUFFER;

  -- sustained rate: once the egress has been ready for CALM cycles and the
  -- top sends beats back to back, the next header is never held in the RX
  -- FIFO past its 8-cycle slot
  if ready then
    if calm < CALM then
      calm := calm + 1;
    endif;
  else
    calm := 0;
  endif;
  if !BUBBLES & calm = CALM & top_next_beat = BEATS + 1 & header_age = HEADER_SPACING then
    assert in_ready "header held back without an egress stall";
  endif;
end;

ruleset ready : boolean; bubble : boolean do
  rule "clock"
    !bubble | (BUBBLES & beat_possible())
  ==>
  var
    none : message_t;
  begin
    undefine none;
    none.valid := false;
    cycle(ready, bubble, none);
  end;
end;

ruleset ready : boolean; c : channel_t; p : plane_t; s : sequence_t do
  rule "clock, next message leaves the RX FIFO"
    header_possible()
  ==>
  var
    message : message_t;
  begin
    message.valid := true;
    message.channel := c;
    message.plane := p;
    message.sequence := s;
    cycle(ready, false, message);
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "table equals the sequential result"
  forall c : channel_t do
    (writeback.valid & writeback.channel = c) | table[c] = reference[c]
  endforall;

liveness "pipeline drains"
  drained();
