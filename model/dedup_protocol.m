-- ============================================================================
-- dedup_protocol.m: duplicate drop against two lossy planes
-- ============================================================================
--
-- Left out: other channels (their windows share nothing), payload, framing
-- and CRC, the pipeline timing (see dedup_pipeline.m) and drop_enable. The
-- sequence space is 4 bits and the window 2 entries instead of 11 bits and
-- 52. Every sequence, window heads included, is held relative to the oldest
-- live sequence, which is exact because the rule uses only differences
-- modulo the sequence space. A duplicate is a delivery that leaves its copy
-- in flight, so the number of duplicates is not bounded.

const
  SEQUENCES  : 16;
  HALF       : 8;
  WINDOW     : 2;
  REORDER    : 2;
  LIVE       : REORDER + 1;
  GAP        : 5;
  INVALIDATE : true;

type
  sequence_t : 0..SEQUENCES-1;
  delta_t    : -HALF..HALF-1;
  plane_t    : 0..1;
  slot_t     : 0..LIVE-1;
  newest_t   : -(GAP+1)..LIVE-1;

  window_t : record
    valid : boolean;
    head  : sequence_t;
    seen  : array [0..WINDOW-1] of boolean;
  end;

var
  -- chip
  window        : array [plane_t] of window_t;

  -- networks and sender, offsets from the oldest live sequence
  sent          : 0..LIVE;
  flight        : array [slot_t] of array [plane_t] of boolean;
  arrived       : array [slot_t] of boolean;
  any_delivered : boolean;
  newest        : newest_t;
  silent        : array [plane_t] of boolean;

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

function accept (p : plane_t; s : sequence_t) : boolean;
var
  too_old : boolean;
begin
  too_old := window[p].valid & delta(s, window[p].head) < -WINDOW;
  return !(has_seen(window[p], s) | has_seen(window[1-p], s) | too_old);
end;

procedure write_back (p : plane_t; s : sequence_t);
var
  q     : plane_t;
  own   : delta_t;
  other : delta_t;
  old   : array [0..WINDOW-1] of boolean;
begin
  q := 1 - p;

  -- other plane, from its window before this update
  if INVALIDATE & window[q].valid then
    other := delta(s, window[q].head);
    if other > WINDOW then
      window[q].valid := false;
      undefine window[q].head;
      undefine window[q].seen;
    endif;
  endif;

  -- arriving plane
  if !window[p].valid then
    window[p].valid := true;
    window[p].head := s;
    for k : 0..WINDOW-1 do
      window[p].seen[k] := false;
    endfor;
    return;
  endif;

  own := delta(s, window[p].head);
  if own > 0 then
    old := window[p].seen;
    for k : 0..WINDOW-1 do
      if k < own - 1 then
        window[p].seen[k] := false;
      elsif k = own - 1 then
        window[p].seen[k] := true;
      else
        window[p].seen[k] := old[k - own];
      endif;
    endfor;
    window[p].head := s;
  elsif own >= -WINDOW & own <= -1 then
    window[p].seen[-own-1] := true;
  endif;
end;

-- ============================================================================
-- Environment
-- ============================================================================

function deliverable (i : slot_t) : boolean;
begin
  return !any_delivered | (i >= newest - REORDER & i <= newest + GAP);
end;

-- Copies behind the reorder bound count as lost. A sequence with nothing
-- left in flight is retired, and everything moves down by one sequence.
procedure retire ();
begin
  for i : slot_t do
    if i < sent & any_delivered & i < newest - REORDER then
      flight[i][0] := false;
      flight[i][1] := false;
    endif;
  endfor;

  while sent > 0 & !flight[0][0] & !flight[0][1] do
    for i : 0..LIVE-2 do
      if i + 1 < sent then
        flight[i] := flight[i+1];
        arrived[i] := arrived[i+1];
      endif;
    endfor;
    undefine flight[sent-1];
    undefine arrived[sent-1];
    sent := sent - 1;

    for p : plane_t do
      if window[p].valid then
        window[p].head := (window[p].head + SEQUENCES - 1) % SEQUENCES;
      endif;
    endfor;
    if any_delivered & newest > -(GAP+1) then
      newest := newest - 1;
    endif;
  endwhile;
end;

startstate "reset"
begin
  for p : plane_t do
    window[p].valid := false;
    undefine window[p].head;
    undefine window[p].seen;
    silent[p] := false;
  endfor;
  sent := 0;
  undefine flight;
  undefine arrived;
  any_delivered := false;
  undefine newest;
end;

rule "send next sequence on both planes"
  sent < LIVE
==>
begin
  for p : plane_t do
    flight[sent][p] := !silent[p];
  endfor;
  arrived[sent] := false;
  sent := sent + 1;
  retire();
end;

ruleset p : plane_t do
  rule "plane goes silent"
    !silent[p]
  ==>
  begin
    silent[p] := true;
  end;

  rule "plane resumes"
    silent[p]
  ==>
  begin
    silent[p] := false;
  end;
end;

ruleset i : slot_t; p : plane_t do
  rule "copy lost"
    i < sent & flight[i][p]
  ==>
  begin
    flight[i][p] := false;
    retire();
  end;
end;

-- A copy that stays in flight after delivery is a duplicate.
ruleset i : slot_t; p : plane_t; duplicate : boolean do
  rule "copy reaches the chip"
    i < sent & flight[i][p] & deliverable(i)
  ==>
  var
    verdict : boolean;
  begin
    verdict := accept(p, i);
    write_back(p, i);

    if verdict then
      assert !arrived[i] "sequence forwarded twice";
    else
      assert arrived[i] "first copy of a sequence dropped";
    endif;
    arrived[i] := true;

    if !any_delivered | i > newest then
      newest := i;
    endif;
    any_delivered := true;
    flight[i][p] := duplicate;
    retire();
  end;
end;
