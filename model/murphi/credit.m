-- Port FIFO credit loop: byte-side writes, pointer crossings, arbiter credits, resets

const
  PORTS : 2;
  DEPTH : 4;
  POINTER_RANGE : 8;
  MAX_BURST : 2;

  -- Port 0 is modelled in full. Port 1 is what the arbiter sees of it, a
  -- credit offer that may change freely at every core edge.
  OWN : 0;
  OTHER : 1;

  -- Core edges that a ready port with data may go ungranted, held edges excluded.
  WAIT_LIMIT : 6;

  -- 0 is the plan. Other values each change one thing: a seeded fault that
  -- a check must catch, or a simplification that must still pass.
  VARIANT : 0;

type
  port_t : 0..PORTS-1;
  pointer_t : 0..POINTER_RANGE-1;
  slot_t : 0..DEPTH-1;
  count_t : 0..DEPTH;
  burst_t : 0..MAX_BURST;
  wait_t : 0..WAIT_LIMIT;

  -- stale marks a pointer value left from before the latest reset
  crossing_t : record
    value : pointer_t;
    stale : boolean;
  end;

  read_t : record
    valid : boolean;
    address : pointer_t;
  end;

  beat_t : record
    valid : boolean;
    sequence : pointer_t;
  end;

  grant_t : record
    valid : boolean;
    port : port_t;
    length : burst_t;
  end;

var
  -- reset inputs, and whether a core edge has passed since each was asserted
  port_reset_in : boolean;
  core_reset_in : boolean;
  port_reset_seen : boolean;
  core_reset_seen : boolean;

  -- core-side reset synchronizers, first stage and output
  port_core_release : boolean;
  port_core_reset : boolean;
  core_release : boolean;
  core_in_reset : boolean;

  -- byte side
  stage1 : boolean;
  stage2 : boolean;
  done : boolean;
  write_pointer : crossing_t;
  read_sync1 : pointer_t;
  read_sync2 : pointer_t;
  -- a slot holds the write pointer it was written at, undefined once captured
  fifo : array [slot_t] of pointer_t;

  -- core side of the tile
  write_sync1 : crossing_t;
  write_sync2 : crossing_t;
  done_sync1 : boolean;
  done_sync2 : boolean;
  read_address : pointer_t;
  read_pointer : pointer_t;
  burst_left : burst_t;
  g1 : read_t;
  g2 : beat_t;
  issued : boolean;
  available : count_t;

  -- arbiter
  unreflected : count_t;
  g0 : grant_t;
  last_port : port_t;
  countdown : burst_t;
  waiting : wait_t;

  -- value before the last change, kept until the other clock has sampled it
  write_previous : crossing_t;
  done_previous : boolean;
  read_previous : pointer_t;

  core_ticked : boolean;

-- Helpers

function distance(ahead : pointer_t; behind : pointer_t) : pointer_t;
begin
  return (ahead + POINTER_RANGE - behind) % POINTER_RANGE;
end;

function ready() : boolean;
begin
  if VARIANT = 4 then
    return !core_in_reset & !port_core_reset;
  end;
  return !core_in_reset & !port_core_reset & done_sync2;
end;

function credit() : count_t;
begin
  if VARIANT = 1 then
    return available;
  end;
  assert unreflected <= available "arbiter credit below zero";
  return available - unreflected;
end;

-- the pointer that the byte side synchronizes
function visible_read_pointer() : pointer_t;
begin
  if VARIANT = 3 then
    return read_address;
  end;
  return read_pointer;
end;

-- beats written but neither granted nor issued
function has_data() : boolean;
var
  pending : 0..2 * MAX_BURST;
begin
  pending := burst_left;
  if g0.valid & g0.port = OWN then
    pending := pending + g0.length;
  end;
  return distance(write_pointer.value, read_address) > pending;
end;

-- Asynchronous part of a byte-side reset

procedure reset_byte_side();
begin
  if VARIANT != 6 then
    if done then
      done_previous := true;
    end;
    done := false;
  end;
  stage1 := false;
  stage2 := false;

  -- every beat and pointer value written before the reset is void
  if write_pointer.value != 0 then
    write_pointer.stale := true;
  end;
  if !isundefined(write_previous.value) then
    if write_previous.value != 0 then
      write_previous.stale := true;
    end;
  end;
  for s : slot_t do
    undefine fifo[s];
  end;
end;

procedure clear_tile();
begin
  write_sync1.value := 0;
  write_sync1.stale := false;
  write_sync2.value := 0;
  write_sync2.stale := false;
  done_sync1 := false;
  done_sync2 := false;
  read_address := 0;
  read_pointer := 0;
  burst_left := 0;
  g1.valid := false;
  undefine g1.address;
  g2.valid := false;
  undefine g2.sequence;
  issued := false;
  available := 0;
  if VARIANT != 10 then
    unreflected := 0;
  end;
  waiting := 0;
end;

-- Power-on: every reset asserted, the write pointer unknown

ruleset start : pointer_t do
  startstate "power-on"
  begin
    core_reset_in := true;
    core_reset_seen := false;
    core_release := false;
    core_in_reset := true;
    port_reset_in := true;
    port_reset_seen := false;
    port_core_release := false;
    port_core_reset := true;

    stage1 := false;
    stage2 := false;
    done := false;
    write_pointer.value := start;
    write_pointer.stale := start != 0;
    read_sync1 := start;
    read_sync2 := start;
    for s : slot_t do
      undefine fifo[s];
    end;

    clear_tile();
    unreflected := 0;
    g0.valid := false;
    undefine g0.port;
    undefine g0.length;
    last_port := OWN;
    countdown := 0;

    undefine write_previous;
    undefine done_previous;
    undefine read_previous;
    core_ticked := true;
  end;
end;

-- Byte clock. A stopped clock is a run in which this rule stops firing.
-- The core clock is the faster one, so a core edge lies between two byte edges.

ruleset write : boolean; lag : boolean do
  rule "byte clock edge"
    (core_ticked | VARIANT = 12) & (!lag | !isundefined(read_previous))
  ==>
  var
    in_reset : boolean;
    new_done : boolean;
    slot : slot_t;
  begin
    in_reset := !stage2;

    -- reset synchronizer with reset-done as its last stage
    if !port_reset_in & !core_reset_in then
      if VARIANT = 11 then
        new_done := stage1;
      else
        new_done := stage2;
      end;
      if done != new_done then
        done_previous := done;
      end;
      done := new_done;
      stage2 := stage1;
      stage1 := true;
    end;

    if in_reset then
      read_sync1 := 0;
      read_sync2 := 0;
      if write_pointer.value != 0 | write_pointer.stale then
        write_previous := write_pointer;
        write_pointer.value := 0;
        write_pointer.stale := false;
      end;
    else
      -- a beat that finds the FIFO full is dropped as an overflow
      if write & distance(write_pointer.value, read_sync2) < DEPTH then
        slot := write_pointer.value % DEPTH;
        assert isundefined(fifo[slot]) "overflow: write over an unread beat";
        fifo[slot] := write_pointer.value;
        write_previous := write_pointer;
        write_pointer.value := (write_pointer.value + 1) % POINTER_RANGE;
      end;

      -- Gray code: a sample taken as the pointer changes reads the old or the new value
      read_sync2 := read_sync1;
      if lag then
        read_sync1 := read_previous;
      else
        read_sync1 := visible_read_pointer();
      end;
    end;

    undefine read_previous;
    core_ticked := false;
  end;
end;

-- Core clock. hold is the engine hold registered for this edge. write_lag
-- and done_lag make the first synchronizer stage keep the value from before
-- the byte side's last change. other_credit is port 1's offer to the arbiter.

ruleset hold : boolean; write_lag : boolean; done_lag : boolean; other_credit : burst_t do
  rule "core clock edge"
    (!write_lag | !isundefined(write_previous.value))
    & (!done_lag | !isundefined(done_previous))
    & (other_credit = 0 | !core_in_reset)
    & (other_credit > 0 | core_in_reset | VARIANT != 5)
  ==>
  var
    reset_now : boolean;
    ready_now : boolean;
    offer : array [port_t] of burst_t;
    granting : boolean;
    grant_port : port_t;
    grant_length : burst_t;
    q : port_t;
    slot : slot_t;
    before : pointer_t;
    address_before : pointer_t;
    issue_now : boolean;
    added : burst_t;
    station : count_t;
  begin
    reset_now := core_in_reset | port_core_reset;
    ready_now := ready();

    -- arbiter: round robin from the port after the last grant
    offer[OWN] := 0;
    if ready_now | VARIANT = 7 then
      if credit() < MAX_BURST then
        offer[OWN] := credit();
      else
        offer[OWN] := MAX_BURST;
      end;
    end;
    offer[OTHER] := other_credit;

    granting := false;
    if !core_in_reset & !hold & countdown = 0 then
      for k := 1 to PORTS do
        q := (last_port + k) % PORTS;
        if VARIANT = 5 & offer[last_port] > 0 then
          q := last_port;
        end;
        if !granting & offer[q] > 0 then
          granting := true;
          grant_port := q;
          grant_length := offer[q];
        end;
      end;
    end;
    if granting then
      if grant_port = OWN then
        assert !port_reset_in & !core_reset_in & done "grant to a port in reset";
      end;
    end;

    -- bounded wait, counted on edges that are not held
    if !hold then
      if ready_now & has_data() & !(granting & grant_port = OWN) then
        assert waiting < WAIT_LIMIT "ready port with data not granted";
        waiting := waiting + 1;
      else
        waiting := 0;
      end;
    end;

    before := visible_read_pointer();
    address_before := read_address;

    if reset_now then
      clear_tile();
    else
      -- G3 capture, G2 macro read, G1 read address, last stage first
      issue_now := false;
      if !hold then
        if g2.valid then
          assert g2.sequence = read_pointer "beat out of order or lost";
          undefine fifo[read_pointer % DEPTH];
          read_pointer := (read_pointer + 1) % POINTER_RANGE;
        end;
      end;

      if !hold | VARIANT = 2 then
        if g1.valid then
          slot := g1.address % DEPTH;
          assert !isundefined(fifo[slot]) "underflow: read of a beat never written";
          g2.valid := true;
          g2.sequence := fifo[slot];
        elsif !hold then
          g2.valid := false;
          undefine g2.sequence;
        end;

        if g0.valid & !hold then
          if g0.port = OWN then
            assert burst_left = 0 "grant to a tile still issuing a burst";
            burst_left := g0.length;
          end;
        end;
        if burst_left > 0 then
          g1.valid := true;
          g1.address := read_address;
          read_address := (read_address + 1) % POINTER_RANGE;
          burst_left := burst_left - 1;
          issue_now := true;
        else
          g1.valid := false;
          undefine g1.address;
        end;
      end;

      -- Credits keep running under the hold. The station takes the count
      -- from the registers before this edge, so it reflects reads issued
      -- up to the previous edge, and the arbiter drops those.
      station := 0;
      if ready_now then
        assert distance(write_sync2.value, address_before) <= DEPTH
          "read address past the synchronized write pointer";
        station := distance(write_sync2.value, address_before);
      end;
      added := 0;
      if granting then
        if grant_port = OWN then
          added := grant_length;
        end;
      end;
      if VARIANT = 9 then
        if issue_now then
          unreflected := unreflected + added - 1;
        else
          unreflected := unreflected + added;
        end;
      elsif issued then
        unreflected := unreflected + added - 1;
      else
        unreflected := unreflected + added;
      end;
      available := station;
      issued := issue_now;

      -- synchronizers
      write_sync2 := write_sync1;
      if write_lag then
        write_sync1 := write_previous;
      else
        write_sync1 := write_pointer;
      end;
      done_sync2 := done_sync1;
      if done_lag then
        done_sync1 := done_previous;
      else
        done_sync1 := done;
      end;
    end;

    if visible_read_pointer() != before then
      read_previous := before;
    else
      undefine read_previous;
    end;

    -- grant register G0
    if core_in_reset then
      g0.valid := false;
      undefine g0.port;
      undefine g0.length;
      last_port := OWN;
      countdown := 0;
    elsif !hold then
      if granting then
        g0.valid := true;
        g0.port := grant_port;
        g0.length := grant_length;
        last_port := grant_port;
        if VARIANT != 8 then
          countdown := grant_length - 1;
        end;
      else
        g0.valid := false;
        undefine g0.port;
        undefine g0.length;
        if countdown > 0 then
          countdown := countdown - 1;
        end;
      end;
    end;
    if g0.valid & reset_now then
      if g0.port = OWN then
        g0.valid := false;
        undefine g0.port;
        undefine g0.length;
      end;
    end;

    -- reset release
    if core_reset_in then
      core_reset_seen := true;
    end;
    if port_reset_in then
      port_reset_seen := true;
    end;
    core_in_reset := !core_release;
    core_release := !core_reset_in;
    port_core_reset := !port_core_release;
    port_core_release := !port_reset_in;

    undefine write_previous;
    undefine done_previous;
    core_ticked := true;
  end;
end;

-- Reset inputs, each held for at least one core edge

rule "port reset asserted"
  !port_reset_in
==>
begin
  port_reset_in := true;
  port_reset_seen := false;
  port_core_release := false;
  port_core_reset := true;
  reset_byte_side();
end;

rule "port reset released"
  port_reset_in & port_reset_seen
==>
begin
  port_reset_in := false;
end;

rule "core reset asserted"
  !core_reset_in
==>
begin
  core_reset_in := true;
  core_reset_seen := false;
  core_release := false;
  core_in_reset := true;
  reset_byte_side();
end;

rule "core reset released"
  core_reset_in & core_reset_seen
==>
begin
  core_reset_in := false;
end;

-- Properties

invariant "core uses a stale write pointer"
  ready() -> !write_sync2.stale;
