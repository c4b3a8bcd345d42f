const
  PORTS : 2;
  CHANNELS : 2;
  DEPTH : 2;
  ALLOWANCE : 1;
  HEADERS : 2;
  SECOND_PORT_HEADERS : 1;
  WRITE_BEATS : 4;

  -- most headers of other ports sent to a channel while a header waits at
  -- the head of its queue with its port and the channel unlocked
  WAIT_BOUND : 1;

  -- true gives the write grant rule before the fix of the write starvation
  -- case: a write needs a space of min(5, DEPTH)
  OLD_WRITE_RULE : false;

  -- true gives the pair enable before the fix of the stuck credit pulse:
  -- neither the credit pulse register nor the output valid keeps the gate open
  OLD_PAIR_ENABLE : false;

  -- the progress property is checked only in the run with fewer data beats
  CHECK_PROGRESS : false;

  -- the ports collide on channel 0, and channel 1 takes only reads of port 0,
  -- which gives port 0 two grants to choose from
  CONTESTED_CHANNEL_ONLY : true;

type
  Port : 0..PORTS-1;
  Chan : 0..CHANNELS-1;
  Beat : 0..WRITE_BEATS;
  DataBeat : 1..WRITE_BEATS;
  HeaderCount : 0..HEADERS;
  Space : 0..DEPTH+ALLOWANCE;
  Debt : -ALLOWANCE..DEPTH;
  Credit : 0..ALLOWANCE;
  QueueCount : 0..DEPTH;
  Wait : 0..WAIT_BOUND+1;

  -- l2 beat presented to the link stage of a port in one cycle
  Action : enum { Idle, ReadTo0, ReadTo1, WriteTo0, WriteTo1, DataBeatIn };

  Header : record
    write : boolean;
    open : boolean;
  end;

  Voq : record
    count : HeaderCount;
    items : array [0..HEADERS-1] of Header;
  end;

  Issue : record
    chan : Chan;
    beat : Beat;
    write : boolean;
  end;

  Transfer : record
    port : Port;
    beat : Beat;
    write : boolean;
  end;

  -- open is checking state: the locked write still takes data beats
  Lock : record
    chan : Chan;
    beat : DataBeat;
    complete : boolean;
    open : boolean;
  end;

  ChannelQueue : record
    count : QueueCount;
    beats : array [0..DEPTH-1] of Transfer;
  end;

  Receive : record
    port : Port;
    beat : DataBeat;
  end;

var
  -- port regions
  voq : array [Port] of array [Chan] of Voq;
  open_write_beats : array [Port] of Beat;
  read_address : array [Chan] of Transfer;
  read_data : array [Chan] of Transfer;

  -- allocator
  issue : array [Port] of Issue;
  grant_pointer : array [Chan] of Port;
  accept_pointer : array [Port] of Chan;
  space : array [Chan] of Space;
  lock : array [Port] of Lock;

  -- channel pair, behind its regional gate
  queue : array [Chan] of ChannelQueue;
  output : array [Chan] of Transfer;
  credits : array [Chan] of Credit;
  credit_pulse : array [Chan] of boolean;

  -- controllers
  owed : array [Chan] of Credit;
  receiving : array [Chan] of Receive;

  -- checking state
  debt : array [Chan] of Debt;
  pin_pulse : array [Chan] of boolean;
  passed : array [Port] of array [Chan] of Wait;

function min(a : 0..5; b : 0..5) : 0..5;
begin
  if a < b then
    return a;
  end;
  return b;
end;

function channel_locked(c : Chan) : boolean;
begin
  return exists p : Port do !isundefined(lock[p].chan) & lock[p].chan = c end;
end;

function masked(p : Port; c : Chan) : boolean;
begin
  return !isundefined(issue[p].chan) & issue[p].chan = c;
end;

function headers(p : Port) : HeaderCount;
var n : HeaderCount;
begin
  n := 0;
  for c : Chan do
    n := n + voq[p][c].count;
  end;
  return n;
end;

function header_limit(p : Port) : HeaderCount;
begin
  if p = 1 then
    return SECOND_PORT_HEADERS;
  end;
  return HEADERS;
end;

function needed_space(write : boolean) : Space;
begin
  if write & OLD_WRITE_RULE then
    return min(5, DEPTH);
  end;
  return 1;
end;

function requesting(p : Port; c : Chan) : boolean;
begin
  return voq[p][c].count > 0 & !masked(p, c) & isundefined(lock[p].chan)
         & !channel_locked(c) & space[c] >= needed_space(voq[p][c].items[0].write);
end;

function pair_enable(pulse : array [Chan] of boolean) : boolean;
begin
  for c : Chan do
    if queue[c].count > 0 | pulse[c] then
      return true;
    end;
    if !isundefined(read_address[c].port) | !isundefined(read_data[c].port) then
      return true;
    end;
    if !OLD_PAIR_ENABLE & (!isundefined(output[c].port) | credit_pulse[c]) then
      return true;
    end;
  end;
  return exists p : Port do !isundefined(issue[p].chan) end;
end;

function action_allowed(p : Port; a : Action) : boolean;
begin
  switch a
  case Idle:
    return true;
  case DataBeatIn:
    return open_write_beats[p] < WRITE_BEATS;
  case ReadTo1:
    if p = 1 & CONTESTED_CHANNEL_ONLY then
      return false;
    end;
    return open_write_beats[p] = WRITE_BEATS & headers(p) < header_limit(p);
  case WriteTo1:
    if CONTESTED_CHANNEL_ONLY then
      return false;
    end;
    return open_write_beats[p] = WRITE_BEATS & headers(p) < header_limit(p);
  else
    return open_write_beats[p] = WRITE_BEATS & headers(p) < header_limit(p);
  end;
end;

procedure receive_beat(c : Chan; t : Transfer);
begin
  if owed[c] = ALLOWANCE then
    error "controller receives a beat it gave no credit for";
  end;
  if isundefined(receiving[c].port) then
    if t.beat != 0 then
      error "data beat reaches the channel outside a write";
    end;
    if t.write then
      receiving[c].port := t.port;
      receiving[c].beat := 1;
    end;
  else
    if t.port != receiving[c].port | t.beat != receiving[c].beat then
      error "beats of a write are not contiguous and in order at the channel";
    end;
    if t.beat = WRITE_BEATS then
      undefine receiving[c];
    else
      receiving[c].beat := receiving[c].beat + 1;
    end;
  end;
end;

procedure push_header(p : Port; c : Chan; w : boolean);
begin
  voq[p][c].items[voq[p][c].count].write := w;
  voq[p][c].items[voq[p][c].count].open := w;
  voq[p][c].count := voq[p][c].count + 1;
  if w then
    open_write_beats[p] := 0;
  end;
end;

procedure pop_header(p : Port; c : Chan);
begin
  if voq[p][c].count = 0 then
    error "header issued from an empty queue";
  end;
  for i : 0..HEADERS-1 do
    if i + 1 < voq[p][c].count then
      voq[p][c].items[i] := voq[p][c].items[i + 1];
    end;
  end;
  voq[p][c].count := voq[p][c].count - 1;
  undefine voq[p][c].items[voq[p][c].count];
end;

procedure link_data_beat(p : Port);
begin
  open_write_beats[p] := open_write_beats[p] + 1;
  if open_write_beats[p] = WRITE_BEATS then
    for c : Chan do
      for i : 0..HEADERS-1 do
        if i < voq[p][c].count then
          voq[p][c].items[i].open := false;
        end;
      end;
    end;
    if !isundefined(lock[p].chan) then
      lock[p].open := false;
    end;
  end;
end;

startstate "reset"
begin
  for p : Port do
    for c : Chan do
      voq[p][c].count := 0;
      undefine voq[p][c].items;
      passed[p][c] := 0;
    end;
    open_write_beats[p] := WRITE_BEATS;
    undefine issue[p];
    accept_pointer[p] := 0;
    undefine lock[p];
  end;
  for c : Chan do
    undefine read_address[c];
    undefine read_data[c];
    grant_pointer[c] := 0;
    space[c] := DEPTH;
    queue[c].count := 0;
    undefine queue[c].beats;
    undefine output[c];
    credits[c] := 0;
    credit_pulse[c] := false;
    owed[c] := ALLOWANCE;
    undefine receiving[c];
    debt[c] := 0;
    pin_pulse[c] := false;
  end;
end;

-- the inputs of a cycle are written out for two ports and two channels
ruleset action0 : Action; action1 : Action; pulse0 : boolean; pulse1 : boolean do
rule "cycle"
  action_allowed(0, action0) & action_allowed(1, action1)
  & (!pulse0 | owed[0] > 0) & (!pulse1 | owed[1] > 0)
==>
var
  action : array [Port] of Action;
  pulse : array [Chan] of boolean;
  pulse_seen : array [Chan] of boolean;
  grant : array [Chan] of Port;
  granted : array [Chan] of boolean;
  accepted : array [Port] of boolean;
  accept_chan : array [Port] of Chan;
  beat_go : array [Port] of boolean;
  next_issue : array [Port] of Issue;
  issued : array [Chan] of 0..1;
  served : array [Chan] of Port;
  enable : boolean;
  pop : array [Chan] of boolean;
  level : -1..DEPTH+ALLOWANCE+1;
  q : Port;
  d : Chan;
begin
  action[0] := action0;
  action[1] := action1;
  pulse[0] := pulse0;
  pulse[1] := pulse1;
  for c : Chan do
    pulse_seen[c] := credit_pulse[c];
  end;

  -- grant
  for c : Chan do
    granted[c] := false;
    for i : 0..PORTS-1 do
      q := (grant_pointer[c] + i) % PORTS;
      if !granted[c] & requesting(q, c) then
        granted[c] := true;
        grant[c] := q;
      end;
    end;
  end;

  -- accept
  for p : Port do
    accepted[p] := false;
    for i : 0..CHANNELS-1 do
      d := (accept_pointer[p] + i) % CHANNELS;
      if !accepted[p] & granted[d] then
        if grant[d] = p then
          accepted[p] := true;
          accept_chan[p] := d;
          if masked(p, d) & issue[p].beat = 0 then
            error "grant to a queue whose head is still issuing";
          end;
        end;
      end;
    end;
  end;

  -- write lock: next data beat once linked and with a space of one
  for p : Port do
    beat_go[p] := false;
    if !isundefined(lock[p].chan) then
      if (lock[p].complete | open_write_beats[p] >= lock[p].beat) & space[lock[p].chan] >= 1 then
        beat_go[p] := true;
        if lock[p].open & open_write_beats[p] < lock[p].beat then
          error "data beat issued before it is in the request buffer";
        end;
      end;
    end;
  end;

  -- issue decisions
  for c : Chan do
    issued[c] := 0;
  end;
  for p : Port do
    undefine next_issue[p];
    if accepted[p] then
      d := accept_chan[p];
      next_issue[p].chan := d;
      next_issue[p].beat := 0;
      next_issue[p].write := voq[p][d].items[0].write;
    elsif beat_go[p] then
      d := lock[p].chan;
      next_issue[p].chan := d;
      next_issue[p].beat := lock[p].beat;
      next_issue[p].write := true;
    end;
    if !isundefined(next_issue[p].chan) then
      if issued[next_issue[p].chan] = 1 then
        error "two beats issued to one channel in one cycle";
      end;
      issued[next_issue[p].chan] := 1;
      served[next_issue[p].chan] := p;
    end;
  end;

  -- bounded wait at a queue head
  for p : Port do
    for c : Chan do
      if voq[p][c].count > 0 then
        if isundefined(lock[p].chan) & !channel_locked(c) & issued[c] = 1 then
          if served[c] != p & passed[p][c] <= WAIT_BOUND then
            passed[p][c] := passed[p][c] + 1;
          end;
        end;
      end;
    end;
  end;

  -- controllers take the output registers and return credits
  for c : Chan do
    if !isundefined(output[c].port) then
      receive_beat(c, output[c]);
      owed[c] := owed[c] + 1;
    end;
    if pulse[c] then
      owed[c] := owed[c] - 1;
    end;
  end;

  -- pair region, captured only while its gate is open
  enable := pair_enable(pulse);
  if enable then
    for c : Chan do
      pop[c] := queue[c].count > 0 & credits[c] > 0;
      if !isundefined(read_data[c].port) & queue[c].count = DEPTH then
        error "beat reaches a full channel queue";
      end;
      if pop[c] then
        output[c] := queue[c].beats[0];
        for i : 0..DEPTH-1 do
          if i + 1 < queue[c].count then
            queue[c].beats[i] := queue[c].beats[i + 1];
          end;
        end;
        queue[c].count := queue[c].count - 1;
        undefine queue[c].beats[queue[c].count];
        credits[c] := credits[c] - 1;
      else
        undefine output[c];
      end;
      if !isundefined(read_data[c].port) then
        queue[c].beats[queue[c].count] := read_data[c];
        queue[c].count := queue[c].count + 1;
      end;
      if pulse[c] then
        if credits[c] = ALLOWANCE then
          error "credit count exceeds the allowance";
        end;
        credits[c] := credits[c] + 1;
      end;
      credit_pulse[c] := pulse[c];
    end;
  else
    for c : Chan do
      if !isundefined(read_data[c].port) | pulse[c] then
        error "beat or credit reaches a closed pair region";
      end;
    end;
  end;

  -- space count, and the same count kept from the pins
  for c : Chan do
    level := space[c] - issued[c];
    if pulse_seen[c] then
      level := level + 1;
    end;
    if level < 0 | level > DEPTH + ALLOWANCE then
      error "space count leaves its range";
    end;
    space[c] := level;
    debt[c] := debt[c] + issued[c];
    if pin_pulse[c] then
      debt[c] := debt[c] - 1;
    end;
    pin_pulse[c] := pulse[c];
  end;

  -- read address and read data registers of the port regions
  for c : Chan do
    read_data[c] := read_address[c];
    undefine read_address[c];
  end;
  for p : Port do
    if !isundefined(issue[p].chan) then
      read_address[issue[p].chan].port := p;
      read_address[issue[p].chan].beat := issue[p].beat;
      read_address[issue[p].chan].write := issue[p].write;
    end;
  end;

  -- queue heads pop after their issue cycle, so a summary is one cycle stale
  for p : Port do
    if !isundefined(issue[p].chan) then
      if issue[p].beat = 0 then
        pop_header(p, issue[p].chan);
        passed[p][issue[p].chan] := 0;
      end;
    end;
  end;

  -- write lock
  for p : Port do
    if !isundefined(lock[p].chan) then
      if open_write_beats[p] = WRITE_BEATS then
        lock[p].complete := true;
      end;
      if beat_go[p] then
        if lock[p].beat = WRITE_BEATS then
          undefine lock[p];
        else
          lock[p].beat := lock[p].beat + 1;
        end;
      end;
    end;
    if accepted[p] then
      d := accept_chan[p];
      grant_pointer[d] := (p + 1) % PORTS;
      accept_pointer[p] := (d + 1) % CHANNELS;
      if next_issue[p].write then
        lock[p].chan := d;
        lock[p].beat := 1;
        lock[p].open := voq[p][d].items[0].open;
        lock[p].complete := !lock[p].open;
      end;
    end;
    issue[p] := next_issue[p];
  end;

  -- l2 beats linked into the request buffer
  for p : Port do
    switch action[p]
    case ReadTo0:
      push_header(p, 0, false);
    case ReadTo1:
      push_header(p, 1, false);
    case WriteTo0:
      push_header(p, 0, true);
    case WriteTo1:
      push_header(p, 1, true);
    case DataBeatIn:
      link_data_beat(p);
    end;
  end;
  for p : Port do
    for c : Chan do
      if voq[p][c].count = 0 then
        passed[p][c] := 0;
      end;
    end;
  end;
end;
end;

invariant "space count is depth plus credits received less beats sent"
  forall c : Chan do space[c] + debt[c] = DEPTH end;

invariant "a waiting header is passed over at most the bound"
  forall p : Port do forall c : Chan do passed[p][c] <= WAIT_BOUND end end;

invariant "the write lock sees every linked beat"
  forall p : Port do
    isundefined(lock[p].chan) | lock[p].open | lock[p].complete
    | open_write_beats[p] = WRITE_BEATS
  end;

invariant "credits conserved"
  forall c : Chan do
    owed[c] + credits[c] + (isundefined(output[c].port) ? 0 : 1) = ALLOWANCE
  end;

liveness "every write lock is released"
  !CHECK_PROGRESS | forall p : Port do isundefined(lock[p].chan) end;
