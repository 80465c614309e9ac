-- Engine context pipeline: prefetch, per-stage parts, write-back, newest-copy checks

const
  -- context c belongs to port c, one virtual channel each
  CONTEXTS : 2;
  MAX_BURST : 4;

  -- prefetch stages from G1, the macro read being the move into G2
  PREFETCH : 4;

  -- part values and beat counts wrap at this
  COUNT : 8;

  -- Write-backs compared with the copies read or being read. Turning this
  -- off gives the counterexample kept as a testbench case.
  COMPARE : true;

  -- 1 restricts the traffic to the two ports alternating back-to-back
  -- bursts of MAX_BURST beats, the pattern the testbench case uses.
  TRAFFIC : 0;

  -- 0 is the plan. Other values each change one thing: a seeded fault that
  -- a check must catch, or a simplification that must still pass.
  VARIANT : 0;

type
  context_t : scalarset(CONTEXTS);
  count_t : 0..COUNT-1;
  length_t : 0..MAX_BURST;
  prefetch_t : 1..PREFETCH;

  -- A context as read from the macros. It rides with the burst's first
  -- beat until the packer has taken the last part.
  copy_t : record
    packet : count_t;
    residue : count_t;
    partial : count_t;
    -- set when a write-back replaced the group before the macro read returned
    group_a_replaced : boolean;
    group_b_replaced : boolean;
  end;

  beat_t : record
    valid : boolean;
    context : context_t;
    first : boolean;
    last : boolean;
    copy : copy_t;
    -- packet state after this beat, carried to the group A write-back
    packet : count_t;
  end;

  stage_t : record
    tag : context_t;
    value : count_t;
  end;

  write_a_t : record
    valid : boolean;
    context : context_t;
    packet : count_t;
    residue : count_t;
  end;

  write_b_t : record
    valid : boolean;
    context : context_t;
    partial : count_t;
  end;

var
  -- G1 read address, G2 macro read, and so on up to E0
  prefetch : array [prefetch_t] of beat_t;
  e0 : beat_t;
  merge_beat : beat_t;
  unpack_beat : beat_t;
  pack_beat : beat_t;

  -- each stage's own part, for the context named by its tag
  merge : stage_t;
  unpack : stage_t;
  pack : stage_t;

  -- writes issued in the previous cycle, taking effect at the next edge
  write_a : write_a_t;
  write_b : write_b_t;

  valid : array [context_t] of boolean;
  reset_value : array [context_t] of count_t;
  macro_packet : array [context_t] of count_t;
  macro_residue : array [context_t] of count_t;
  macro_partial : array [context_t] of count_t;

  burst_context : context_t;
  burst_left : length_t;
  previous_context : context_t;

  -- Beats sent, and beats applied to each part, since the port's last
  -- reset. Every value of a context is kept relative to the beats that
  -- have left the packer, so that states differing only in that count are
  -- one state. Checks compare values of one context, so no result changes.
  sent : array [context_t] of count_t;
  applied_packet : array [context_t] of count_t;
  applied_residue : array [context_t] of count_t;
  applied_partial : array [context_t] of count_t;

-- Helpers

function next(value : count_t) : count_t;
begin
  return (value + 1) % COUNT;
end;

procedure clear_beat(var beat : beat_t);
begin
  beat.valid := false;
  undefine beat.context;
  undefine beat.first;
  undefine beat.last;
  undefine beat.copy;
  undefine beat.packet;
end;

function matches(beat : beat_t; c : context_t) : boolean;
begin
  if beat.valid then
    return beat.context = c;
  end;
  return false;
end;

function has_copy(beat : beat_t; c : context_t) : boolean;
begin
  if matches(beat, c) then
    return beat.first;
  end;
  return false;
end;

function stage_holds(stage : stage_t; c : context_t) : boolean;
begin
  if isundefined(stage.tag) then
    return false;
  end;
  return stage.tag = c;
end;

function alternating(c : context_t; length : length_t) : boolean;
begin
  if length != MAX_BURST then
    return false;
  end;
  if isundefined(previous_context) then
    return true;
  end;
  return c != previous_context;
end;

function drained() : boolean;
begin
  return burst_left = 0
    & !write_a.valid
    & !write_b.valid
    & !e0.valid
    & !merge_beat.valid
    & !unpack_beat.valid
    & !pack_beat.valid
    & forall i : prefetch_t do !prefetch[i].valid end;
end;

-- Write-back compared with the copies not yet used. Only a copy in G1 has
-- its macro read still to come, and it keeps a flag so that the read does
-- not undo the replacement.

procedure replace_group_a(var beat : beat_t; in_g1 : boolean; packet_pending : boolean);
begin
  if has_copy(beat, write_a.context) then
    if packet_pending then
      beat.copy.packet := write_a.packet;
    end;
    beat.copy.residue := write_a.residue;
    if in_g1 then
      beat.copy.group_a_replaced := true;
    end;
  end;
end;

procedure replace_group_b(var beat : beat_t; in_g1 : boolean);
begin
  if has_copy(beat, write_b.context) then
    beat.copy.partial := write_b.partial;
    if in_g1 then
      beat.copy.group_b_replaced := true;
    end;
  end;
end;

-- Count every value of context c from the beats that have left the packer

function shifted(value : count_t; base : count_t) : count_t;
begin
  return (value + COUNT - base) % COUNT;
end;

procedure shift_value(var value : count_t; base : count_t);
begin
  if !isundefined(value) then
    value := shifted(value, base);
  end;
end;

procedure shift_beat(var beat : beat_t; c : context_t; base : count_t);
begin
  if matches(beat, c) then
    shift_value(beat.packet, base);
    if beat.first then
      shift_value(beat.copy.packet, base);
      shift_value(beat.copy.residue, base);
      shift_value(beat.copy.partial, base);
    end;
  end;
end;

procedure shift_stage(var stage : stage_t; c : context_t; base : count_t);
begin
  if stage_holds(stage, c) then
    stage.value := shifted(stage.value, base);
  end;
end;

procedure normalize();
var
  base : count_t;
begin
  for c : context_t do
    base := applied_partial[c];
    if base != 0 then
      for i : prefetch_t do
        shift_beat(prefetch[i], c, base);
      end;
      shift_beat(e0, c, base);
      shift_beat(merge_beat, c, base);
      shift_beat(unpack_beat, c, base);
      shift_beat(pack_beat, c, base);
      shift_stage(merge, c, base);
      shift_stage(unpack, c, base);
      shift_stage(pack, c, base);
      if write_a.valid & write_a.context = c then
        write_a.packet := shifted(write_a.packet, base);
        write_a.residue := shifted(write_a.residue, base);
      end;
      if write_b.valid & write_b.context = c then
        write_b.partial := shifted(write_b.partial, base);
      end;
      shift_value(reset_value[c], base);
      shift_value(macro_packet[c], base);
      shift_value(macro_residue[c], base);
      shift_value(macro_partial[c], base);
      sent[c] := shifted(sent[c], base);
      applied_packet[c] := shifted(applied_packet[c], base);
      applied_residue[c] := shifted(applied_residue[c], base);
      applied_partial[c] := 0;
    end;
  end;
end;

startstate "reset"
begin
  for i : prefetch_t do
    clear_beat(prefetch[i]);
  end;
  clear_beat(e0);
  clear_beat(merge_beat);
  clear_beat(unpack_beat);
  clear_beat(pack_beat);
  undefine merge;
  undefine unpack;
  undefine pack;
  write_a.valid := false;
  undefine write_a.context;
  undefine write_a.packet;
  undefine write_a.residue;
  write_b.valid := false;
  undefine write_b.context;
  undefine write_b.partial;
  for c : context_t do
    valid[c] := false;
    reset_value[c] := 0;
    undefine macro_packet[c];
    undefine macro_residue[c];
    undefine macro_partial[c];
    sent[c] := 0;
    applied_packet[c] := 0;
    applied_residue[c] := 0;
    applied_partial[c] := 0;
  end;
  undefine burst_context;
  burst_left := 0;
  undefine previous_context;
end;

-- Core clock. A new burst of length beats for start_context may start once
-- the previous one has entered G1; length 0 leaves a bubble. The hold
-- freezes every stage, which in this model is a cycle with no edge.

ruleset start_context : context_t; length : length_t do
  rule "core clock edge"
    (burst_left = 0 | length = 0)
    & (TRAFFIC = 0 | burst_left > 0 | alternating(start_context, length))
  ==>
  var
    old_merge_beat : beat_t;
    old_unpack_beat : beat_t;
    old_pack_beat : beat_t;
    old_e0 : beat_t;
    old_write_a : write_a_t;
    old_write_b : write_b_t;
    old_merge : stage_t;
    old_unpack : stage_t;
    old_pack : stage_t;
    beat : beat_t;
    c : context_t;
    source : count_t;
    found : boolean;
  begin
    old_merge_beat := merge_beat;
    old_unpack_beat := unpack_beat;
    old_pack_beat := pack_beat;
    old_e0 := e0;
    old_write_a := write_a;
    old_write_b := write_b;
    old_merge := merge;
    old_unpack := unpack;
    old_pack := pack;

    -- G2 macro read of the context named in G1. A group written at this
    -- same edge reads as X.
    if prefetch[1].valid & prefetch[1].first then
      c := prefetch[1].context;
      if !prefetch[1].copy.group_a_replaced | VARIANT = 4 then
        if old_write_a.valid & old_write_a.context = c then
          undefine prefetch[1].copy.packet;
          undefine prefetch[1].copy.residue;
        elsif valid[c] then
          prefetch[1].copy.packet := macro_packet[c];
          prefetch[1].copy.residue := macro_residue[c];
        else
          prefetch[1].copy.packet := reset_value[c];
          prefetch[1].copy.residue := reset_value[c];
        end;
      end;
      if !prefetch[1].copy.group_b_replaced | VARIANT = 4 then
        if old_write_b.valid & old_write_b.context = c then
          undefine prefetch[1].copy.partial;
        elsif valid[c] then
          prefetch[1].copy.partial := macro_partial[c];
        else
          prefetch[1].copy.partial := reset_value[c];
        end;
      end;
      undefine prefetch[1].copy.group_a_replaced;
      undefine prefetch[1].copy.group_b_replaced;
    end;

    -- macro writes issued in the previous cycle take effect
    if old_write_a.valid then
      macro_packet[old_write_a.context] := old_write_a.packet;
      macro_residue[old_write_a.context] := old_write_a.residue;
      if VARIANT != 5 then
        valid[old_write_a.context] := true;
        undefine reset_value[old_write_a.context];
      end;
    end;
    if old_write_b.valid then
      macro_partial[old_write_b.context] := old_write_b.partial;
      if VARIANT = 5 then
        valid[old_write_b.context] := true;
        undefine reset_value[old_write_b.context];
      end;
    end;

    -- group B write-back as a burst's last beat leaves the packer
    write_b.valid := false;
    undefine write_b.context;
    undefine write_b.partial;
    if old_pack_beat.valid & old_pack_beat.last & VARIANT != 6 then
      write_b.valid := true;
      write_b.context := old_pack_beat.context;
      write_b.partial := old_pack.value;
    end;

    -- packer stage: partial word
    write_a.valid := false;
    undefine write_a.context;
    undefine write_a.packet;
    undefine write_a.residue;
    if old_unpack_beat.valid then
      beat := old_unpack_beat;
      c := beat.context;
      if stage_holds(old_pack, c) then
        source := old_pack.value;
      elsif old_write_b.valid & old_write_b.context = c & VARIANT != 2 then
        source := old_write_b.partial;
      else
        assert !isundefined(beat.copy.partial) "partial word taken from a copy read as it was written";
        source := beat.copy.partial;
      end;
      assert source = applied_partial[c] "partial word: beat applied to a stale copy";
      if beat.last & VARIANT = 6 then
        write_b.valid := true;
        write_b.context := c;
        write_b.partial := source;
      end;
      applied_partial[c] := next(applied_partial[c]);
      pack.tag := c;
      pack.value := next(source);

      -- group A write-back as a burst's last beat leaves the unpacker
      if beat.last then
        write_a.valid := true;
        write_a.context := c;
        write_a.packet := beat.packet;
        write_a.residue := old_unpack.value;
      end;

      undefine beat.copy;
      undefine beat.packet;
      pack_beat := beat;
    else
      clear_beat(pack_beat);
    end;

    -- unpack stage: residue
    if old_merge_beat.valid then
      beat := old_merge_beat;
      c := beat.context;
      if stage_holds(old_unpack, c) then
        source := old_unpack.value;
      elsif old_write_a.valid & old_write_a.context = c & VARIANT != 2 then
        source := old_write_a.residue;
      else
        assert !isundefined(beat.copy.residue) "residue taken from a copy read as it was written";
        source := beat.copy.residue;
      end;
      assert source = applied_residue[c] "residue: beat applied to a stale copy";
      applied_residue[c] := next(applied_residue[c]);
      unpack.tag := c;
      unpack.value := next(source);
      if beat.first then
        undefine beat.copy.residue;
      end;
      unpack_beat := beat;
    else
      clear_beat(unpack_beat);
    end;

    -- merge stage: packet state, newest of the unpacker's beat, the
    -- unretired group A write and the copy
    if old_e0.valid then
      beat := old_e0;
      c := beat.context;
      found := false;
      if stage_holds(old_merge, c) then
        source := old_merge.value;
        found := true;
      end;
      if !found & matches(old_unpack_beat, c) & VARIANT != 1 then
        source := old_unpack_beat.packet;
        found := true;
      end;
      if !found & old_write_a.valid & VARIANT != 2 then
        if old_write_a.context = c then
          source := old_write_a.packet;
          found := true;
        end;
      end;
      if !found then
        assert !isundefined(beat.copy.packet) "packet state taken from a copy read as it was written";
        source := beat.copy.packet;
      end;
      assert source = applied_packet[c] "packet state: beat applied to a stale copy";
      applied_packet[c] := next(applied_packet[c]);
      merge.tag := c;
      merge.value := next(source);
      beat.packet := next(source);
      if beat.first then
        undefine beat.copy.packet;
      end;
      merge_beat := beat;
    else
      clear_beat(merge_beat);
    end;

    -- prefetch shift to E0
    e0 := prefetch[PREFETCH];
    for i := PREFETCH to 2 by -1 do
      prefetch[i] := prefetch[i - 1];
    end;

    -- next beat into G1
    if burst_left > 0 then
      prefetch[1].valid := true;
      prefetch[1].context := burst_context;
      prefetch[1].first := false;
      prefetch[1].last := burst_left = 1;
      undefine prefetch[1].copy;
      undefine prefetch[1].packet;
      sent[burst_context] := next(sent[burst_context]);
      burst_left := burst_left - 1;
      if burst_left = 0 then
        undefine burst_context;
      end;
    elsif length > 0 then
      if TRAFFIC = 1 then
        previous_context := start_context;
      end;
      prefetch[1].valid := true;
      prefetch[1].context := start_context;
      prefetch[1].first := true;
      prefetch[1].last := length = 1;
      undefine prefetch[1].copy;
      prefetch[1].copy.group_a_replaced := false;
      prefetch[1].copy.group_b_replaced := false;
      undefine prefetch[1].packet;
      sent[start_context] := next(sent[start_context]);
      if length > 1 then
        burst_context := start_context;
        burst_left := length - 1;
      end;
    else
      clear_beat(prefetch[1]);
    end;

    -- each new write-back replaces the matching copies not yet used
    if COMPARE then
      if write_a.valid then
        for i : prefetch_t do
          replace_group_a(prefetch[i], i = 1, true);
        end;
        replace_group_a(e0, false, true);
        replace_group_a(merge_beat, false, false);
      end;
      if write_b.valid then
        for i : prefetch_t do
          replace_group_b(prefetch[i], i = 1);
        end;
        replace_group_b(e0, false);
        replace_group_b(merge_beat, false);
        replace_group_b(unpack_beat, false);
      end;
    end;

    normalize();
  end;
end;

-- Port reset of context c's port, applied with every stage frozen. It
-- discards the port's beats and write-backs and clears the valid bit.

ruleset c : context_t do
  rule "port reset"
    true
  ==>
  begin
    for i : prefetch_t do
      if matches(prefetch[i], c) then
        clear_beat(prefetch[i]);
      end;
    end;
    if matches(e0, c) then
      clear_beat(e0);
    end;
    if matches(merge_beat, c) then
      clear_beat(merge_beat);
    end;
    if matches(unpack_beat, c) then
      clear_beat(unpack_beat);
    end;
    if matches(pack_beat, c) then
      clear_beat(pack_beat);
    end;
    if burst_left > 0 then
      if burst_context = c then
        burst_left := 0;
        undefine burst_context;
      end;
    end;

    if VARIANT != 3 then
      if write_a.valid & write_a.context = c then
        write_a.valid := false;
        undefine write_a.context;
        undefine write_a.packet;
        undefine write_a.residue;
      end;
      if write_b.valid & write_b.context = c then
        write_b.valid := false;
        undefine write_b.context;
        undefine write_b.partial;
      end;
    end;

    if stage_holds(merge, c) then
      undefine merge;
    end;
    if stage_holds(unpack, c) then
      undefine unpack;
    end;
    if stage_holds(pack, c) then
      undefine pack;
    end;

    -- the macros keep old data, never to be read
    valid[c] := false;
    reset_value[c] := 0;
    undefine macro_packet[c];
    undefine macro_residue[c];
    undefine macro_partial[c];

    sent[c] := 0;
    applied_packet[c] := 0;
    applied_residue[c] := 0;
    applied_partial[c] := 0;
  end;
end;

-- Properties

invariant "drained context differs from the beats sent"
  drained() ->
    forall c : context_t do
      valid[c]
        ? (macro_packet[c] = sent[c] & macro_residue[c] = sent[c] & macro_partial[c] = sent[c])
        : sent[c] = reset_value[c]
    end;
