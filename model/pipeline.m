-- Bank pipeline of the sequence tracker, cycle by cycle, with both ports and one bank

const
  PORTS: 2;
  ROWS: 2;
  QUEUE: 2;
  SLOTS: 16;
  BANK: 0;

  -- cycles from the read to the write, and from the grant to the result bus
  WRITE_DISTANCE: 3;
  LATENCY: 4;
  NO_ACCESS_STAGES: 4;

  -- an entry is a counter that every header moves on
  VALUES: 2;

  -- cycles in which the oldest header of a port may go without a grant
  WAIT_BOUND: 5;

  IN_FLIGHT: 4;
  OPEN: QUEUE + LATENCY + 1;

type
  Port: 0..PORTS - 1;
  Row: 0..ROWS - 1;
  Slot: 0..SLOTS - 1;
  Value: 0..VALUES - 1;
  Arrival: 0..ROWS + 1;

const
  IDLE: ROWS;
  NO_ACCESS: ROWS + 1;

type
  Request: record
    no_access: boolean;
    row: Row;
  end;

  Access: record
    valid: boolean;
    sweep: boolean;
    change: boolean;
    port: Port;
    row: Row;
    data: Value;
    expect: Value;
  end;

  Write: record
    valid: boolean;
    pending: boolean;
    delay: 0..WRITE_DISTANCE - 3;
    row: Row;
    data: Value;
  end;

  Result: record
    valid: boolean;
    port: Port;
    data: Value;
  end;

  -- a header of one port from its arrival to its result
  Header: record
    no_access: boolean;
    row: Row;
    granted: boolean;
    age: 1..LATENCY;
    expect: Value;
  end;

var
  slot: Slot;
  queue: array [Port] of array [0..QUEUE - 1] of Request;
  queued: array [Port] of 0..QUEUE;
  arrived: array [Port] of boolean;
  loser: Port;
  sweep_row: Row;

  grant: Access;
  sram_out: Access;
  read_data: Access;
  write_register: Write;
  result: Result;
  delay_line: array [Port] of array [1..NO_ACCESS_STAGES] of boolean;
  sram: array [Row] of Value;

  -- reference with atomic updates in grant order, headers per port, and the
  -- general list of granted accesses whose write is still to come
  reference: array [Row] of Value;
  headers: array [Port] of array [0..OPEN - 1] of Header;
  open: array [Port] of 0..OPEN;
  head_wait: array [Port] of 0..WAIT_BOUND;
  in_flight: array [0..IN_FLIGHT - 1] of Row;
  in_flight_count: 0..IN_FLIGHT;


function header_slot(s: Slot): boolean;
begin
  return s % 2 = 0 & s != (2 * BANK) % SLOTS;
end;

function sweep_slot(s: Slot): boolean;
begin
  return s = (2 * BANK) % SLOTS;
end;

function updated(v: Value; change: boolean): Value;
begin
  if change then
    return (v + 1) % VALUES;
  end;
  return v;
end;

procedure idle(var a: Access);
begin
  undefine a;
  a.valid := false;
end;


startstate
begin
  slot := 0;
  undefine queue;
  for p: Port do
    queued[p] := 0;
    arrived[p] := false;
    open[p] := 0;
    undefine head_wait[p];
    for k := 1 to NO_ACCESS_STAGES do
      delay_line[p][k] := false;
    end;
  end;
  loser := 1;
  sweep_row := 0;

  idle(grant);
  idle(sram_out);
  idle(read_data);
  undefine write_register;
  write_register.valid := false;
  write_register.pending := false;
  undefine result;
  result.valid := false;

  for r: Row do
    sram[r] := 0;
    reference[r] := 0;
  end;
  undefine headers;
  undefine in_flight;
  in_flight_count := 0;
end;


-- A packet has at least two flits, so a port queues at most one header every
-- two cycles. The sweeper's choice to change its entry is drawn at its grant,
-- so that the reference can apply it in grant order.
ruleset arrival0: Arrival; arrival1: Arrival; change: boolean do
rule "cycle"
  (arrival0 = IDLE | (queued[0] < QUEUE & !arrived[0]))
  & (arrival1 = IDLE | (queued[1] < QUEUE & !arrived[1]))
  & (!change | sweep_slot((slot + 1) % SLOTS))
==>
var
  arrival: array [Port] of Arrival;
  next_slot: Slot;
  accesses: 0..2;
  input: Value;
  next_grant: Access;
  next_sram_out: Access;
  next_write: Write;
  next_result: Result;
  next_delay_line: array [Port] of array [1..NO_ACCESS_STAGES] of boolean;
  bus: array [Port] of boolean;
  bus_no_access: array [Port] of boolean;
  bus_data: array [Port] of Value;
  candidate: array [Port] of boolean;
  granted: array [Port] of boolean;
  winner: Port;
  row: Row;
  first: 0..OPEN;
begin
  arrival[0] := arrival0;
  arrival[1] := arrival1;
  next_slot := (slot + 1) % SLOTS;

  -- one SRAM access a cycle
  accesses := 0;
  if grant.valid then
    accesses := accesses + 1;
  end;
  if write_register.pending & write_register.delay = 0 then
    accesses := accesses + 1;
  end;
  assert accesses <= 1 "two SRAM accesses in one cycle";

  -- SRAM read from the grant register
  next_sram_out := grant;
  if grant.valid then
    next_sram_out.data := sram[grant.row];
    assert in_flight_count - 1 <= 1 "more than one update in flight at a read";
  end;

  -- SRAM write from the write register
  next_write := write_register;
  if write_register.pending then
    if write_register.delay = 0 then
      sram[write_register.row] := write_register.data;
      next_write.pending := false;
      assert in_flight_count > 0 & in_flight[0] = write_register.row "write of an access never granted";
      for i := 0 to IN_FLIGHT - 2 do
        if i + 1 < in_flight_count then
          in_flight[i] := in_flight[i + 1];
        end;
      end;
      in_flight_count := in_flight_count - 1;
      undefine in_flight[in_flight_count];
    else
      next_write.delay := write_register.delay - 1;
    end;
  end;

  -- entry update, from the read data or from the write register
  undefine next_result;
  next_result.valid := false;
  if read_data.valid then
    if write_register.valid & write_register.row = read_data.row then
      input := write_register.data;
    else
      input := read_data.data;
    end;
    assert input = read_data.expect "entry differs from the reference";
    assert !next_write.pending "write register loaded before its write";
    next_write.valid := true;
    next_write.pending := true;
    next_write.delay := WRITE_DISTANCE - 3;
    next_write.row := read_data.row;
    next_write.data := updated(input, read_data.change);
    if !read_data.sweep then
      next_result.valid := true;
      next_result.port := read_data.port;
      next_result.data := input;
    end;
  end;

  -- result buses
  for p: Port do
    bus[p] := false;
    bus_no_access[p] := false;
    undefine bus_data[p];
  end;
  if result.valid then
    bus[result.port] := true;
    bus_data[result.port] := result.data;
  end;
  for p: Port do
    if delay_line[p][NO_ACCESS_STAGES] then
      assert !bus[p] "two results on one bus";
      bus[p] := true;
      bus_no_access[p] := true;
    end;
  end;

  -- every result in header order, at the fixed latency
  for p: Port do
    if bus[p] then
      assert open[p] > 0 "result without a header";
      assert headers[p][0].granted & headers[p][0].age = LATENCY
        "result out of order or off its latency";
      assert headers[p][0].no_access = bus_no_access[p] "result of the wrong kind";
      if !bus_no_access[p] then
        assert bus_data[p] = headers[p][0].expect "result differs from the reference";
      end;
      for i := 0 to OPEN - 2 do
        if i + 1 < open[p] then
          headers[p][i] := headers[p][i + 1];
        end;
      end;
      open[p] := open[p] - 1;
      undefine headers[p][open[p]];
    elsif open[p] > 0 then
      assert !(headers[p][0].granted & headers[p][0].age = LATENCY) "result missing";
    end;
  end;

  -- grants: no-access heads at once, bank heads in a header read slot
  idle(next_grant);
  for p: Port do
    granted[p] := false;
    candidate[p] := false;
    if queued[p] > 0 then
      if queue[p][0].no_access then
        granted[p] := true;
      else
        candidate[p] := header_slot(next_slot);
      end;
    end;
  end;

  if candidate[0] & candidate[1] then
    winner := loser;
    loser := 1 - winner;
  elsif candidate[0] then
    winner := 0;
  elsif candidate[1] then
    winner := 1;
  end;

  if candidate[0] | candidate[1] then
    granted[winner] := true;
    row := queue[winner][0].row;
    next_grant.valid := true;
    next_grant.sweep := false;
    next_grant.change := true;
    next_grant.port := winner;
    next_grant.row := row;
    next_grant.expect := reference[row];
    reference[row] := updated(reference[row], true);
  elsif sweep_slot(next_slot) then
    next_grant.valid := true;
    next_grant.sweep := true;
    next_grant.change := change;
    next_grant.row := sweep_row;
    next_grant.expect := reference[sweep_row];
    reference[sweep_row] := updated(reference[sweep_row], change);
    sweep_row := (sweep_row + 1) % ROWS;
  end;
  if next_grant.valid then
    assert in_flight_count < IN_FLIGHT "in-flight list full";
    in_flight[in_flight_count] := next_grant.row;
    in_flight_count := in_flight_count + 1;
  end;

  -- no-access delay lines
  for p: Port do
    next_delay_line[p][1] := granted[p] & queue[p][0].no_access;
    for k := 2 to NO_ACCESS_STAGES do
      next_delay_line[p][k] := delay_line[p][k - 1];
    end;
  end;

  -- headers: grants in order, waiting and ages
  for p: Port do
    first := 0;
    while first < open[p] & headers[p][first].granted do
      first := first + 1;
    end;
    for i := 0 to OPEN - 1 do
      if i < open[p] then
        if headers[p][i].granted then
          headers[p][i].age := headers[p][i].age + 1;
        elsif i = first & granted[p] then
          assert headers[p][i].no_access = queue[p][0].no_access
            & (headers[p][i].no_access | headers[p][i].row = queue[p][0].row)
            "grant out of header order";
          headers[p][i].granted := true;
          headers[p][i].age := 1;
          if !headers[p][i].no_access then
            headers[p][i].expect := next_grant.expect;
          end;
        end;
      end;
    end;

    if queued[p] = 0 | granted[p] then
      undefine head_wait[p];
    elsif isundefined(head_wait[p]) then
      head_wait[p] := 1;
    else
      assert head_wait[p] < WAIT_BOUND "oldest header waited past its bound";
      head_wait[p] := head_wait[p] + 1;
    end;
  end;

  -- header queues
  for p: Port do
    if granted[p] then
      for i := 0 to QUEUE - 2 do
        if i + 1 < queued[p] then
          queue[p][i] := queue[p][i + 1];
        end;
      end;
      queued[p] := queued[p] - 1;
      undefine queue[p][queued[p]];
    end;
    if arrival[p] != IDLE then
      undefine queue[p][queued[p]];
      queue[p][queued[p]].no_access := arrival[p] = NO_ACCESS;
      if arrival[p] != NO_ACCESS then
        queue[p][queued[p]].row := arrival[p];
      end;
      queued[p] := queued[p] + 1;

      assert open[p] < OPEN "too many open headers";
      undefine headers[p][open[p]];
      headers[p][open[p]].no_access := arrival[p] = NO_ACCESS;
      if arrival[p] != NO_ACCESS then
        headers[p][open[p]].row := arrival[p];
      end;
      headers[p][open[p]].granted := false;
      open[p] := open[p] + 1;
    end;
    arrived[p] := arrival[p] != IDLE;
  end;

  -- registers
  slot := next_slot;
  grant := next_grant;
  read_data := sram_out;
  sram_out := next_sram_out;
  write_register := next_write;
  result := next_result;
  delay_line := next_delay_line;
end;
end;


invariant "SRAM matches the reference when nothing is in flight"
  in_flight_count = 0 -> forall r: Row do sram[r] = reference[r] end;
