const
  PORTS : 2;
  CHANNELS : 2;
  TAGS : 2;
  ENTRIES : 6;

  -- one address, which a change of configuration moves to the other channel
  ADDRS : 1;

  -- port 0 is fully modelled, port 1 holds one request at a time
  OTHER_PORT_TAGS : 1;

  WRITE_BEATS : 4;
  ALLOWANCE : 1;

  -- the progress property is checked only in the run with fewer data beats
  CHECK_PROGRESS : false;

  -- true gives the rule before the fix of a change during a write:
  -- a pending change also refuses the data beats of a started write
  OLD_CHANGE_RULE : false;

type
  Port : 0..PORTS-1;
  Chan : 0..CHANNELS-1;
  Addr : 0..ADDRS-1;
  Tag : 0..TAGS-1;
  TagCount : 0..TAGS;
  Entry : scalarset(ENTRIES);
  EntryCount : 0..ENTRIES;
  Beat : 0..WRITE_BEATS;
  RspBeat : 0..1;
  Config : 0..1;
  Credit : 0..ALLOWANCE;

  -- memory holds the last writer, 0 for the reset contents and p + 1 for port p
  Value : 0..PORTS;

  TagState : enum { Free, Queued, Sent };

  TagRecord : record
    state : TagState;
    write : boolean;
    addr : Addr;
    chan : Chan;
    value : Value;
    expect : Value;
    got : array [RspBeat] of boolean;
  end;

  Owner : record
    tag : Tag;
    beat : Beat;
  end;

  Voq : record
    count : TagCount;
    tags : array [Tag] of Tag;
  end;

  Message : record
    port : Port;
    tag : Tag;
    beat : Beat;
    write : boolean;
    addr : Addr;
  end;

  WriteLock : record
    port : Port;
    tag : Tag;
    beat : Beat;
  end;

  OpenWrite : record
    port : Port;
    tag : Tag;
    beats : Beat;
  end;

  Pending : record
    chan : Chan;
    write : boolean;
    addr : Addr;
    value : Value;
    left : array [RspBeat] of boolean;
    done : boolean;
  end;

var
  cfg : Config;
  change_pending : boolean;

  -- port side
  tags : array [Port] of array [Tag] of TagRecord;
  head : array [Port] of Tag;
  outstanding : array [Port] of TagCount;
  entries : array [Port] of array [Entry] of Owner;
  free_entries : array [Port] of EntryCount;
  due : array [Port] of Beat;
  open_tag : array [Port] of Tag;
  voq : array [Port] of array [Chan] of Voq;
  drain_beat : array [Port] of RspBeat;

  -- channel side
  lock : array [Chan] of WriteLock;
  credits : array [Chan] of Credit;

  -- controllers
  owed : array [Chan] of Credit;
  receiving : array [Chan] of OpenWrite;
  pending : array [Port] of array [Tag] of Pending;
  memory : array [Addr] of Value;

  -- checking state of the l2 slices
  next_answer : array [Port] of Tag;
  next_answer_beat : array [Port] of RspBeat;

function channel_of(a : Addr; c : Config) : Chan;
begin
  return (a + c) % CHANNELS;
end;

function tag_limit(p : Port) : TagCount;
begin
  if p = 0 then
    return TAGS;
  end;
  return OTHER_PORT_TAGS;
end;

function port_locked(p : Port) : boolean;
begin
  return exists c : Chan do !isundefined(lock[c].port) & lock[c].port = p end;
end;

function owners(p : Port; t : Tag; b : Beat) : EntryCount;
var n : EntryCount;
begin
  n := 0;
  for e : Entry do
    if !isundefined(entries[p][e].tag) then
      if entries[p][e].tag = t & entries[p][e].beat = b then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function used_entries(p : Port) : EntryCount;
var n : EntryCount;
begin
  n := 0;
  for e : Entry do
    if !isundefined(entries[p][e].tag) then
      n := n + 1;
    end;
  end;
  return n;
end;

function in_window(p : Port; t : Tag) : boolean;
begin
  return (t + TAGS - head[p]) % TAGS < outstanding[p];
end;

function older(p : Port; u : Tag; t : Tag) : boolean;
begin
  return (u + TAGS - head[p]) % TAGS < (t + TAGS - head[p]) % TAGS;
end;

-- the header of tag u has not reached its controller
function not_arrived(p : Port; u : Tag) : boolean;
begin
  if tags[p][u].state = Queued then
    return true;
  end;
  return tags[p][u].state = Sent & isundefined(pending[p][u].chan)
         & !tags[p][u].got[0] & !tags[p][u].got[1];
end;

-- tag u has been performed on the memory of its controller
function performed(p : Port; u : Tag) : boolean;
begin
  if tags[p][u].state != Sent then
    return false;
  end;
  if tags[p][u].got[0] | tags[p][u].got[1] then
    return true;
  end;
  return !isundefined(pending[p][u].chan) & pending[p][u].done;
end;

-- an older request of the same port to the same address is still to be performed
function overtakes(p : Port; t : Tag; reads_too : boolean) : boolean;
begin
  return exists u : Tag do
    u != t & tags[p][u].state != Free & older(p, u, t)
    & tags[p][u].addr = tags[p][t].addr & (reads_too | tags[p][u].write)
    & !performed(p, u)
  end;
end;

procedure take_entry(p : Port; t : Tag; b : Beat);
var placed : boolean;
begin
  placed := false;
  for e : Entry do
    if !placed & isundefined(entries[p][e].tag) then
      entries[p][e].tag := t;
      entries[p][e].beat := b;
      placed := true;
    end;
  end;
  if !placed then
    error "beat arrives with no free buffer entry";
  end;
end;

procedure release_entry(p : Port; t : Tag; b : Beat);
begin
  if owners(p, t, b) != 1 then
    error "buffer entry does not have exactly one owner";
  end;
  for e : Entry do
    if !isundefined(entries[p][e].tag) then
      if entries[p][e].tag = t & entries[p][e].beat = b then
        undefine entries[p][e];
      end;
    end;
  end;
  free_entries[p] := free_entries[p] + 1;
end;

-- the controller takes one beat from its link
procedure deliver_to_controller(c : Chan; m : Message);
var p : Port; t : Tag;
begin
  p := m.port;
  t := m.tag;
  if m.beat = 0 then
    if !isundefined(receiving[c].port) then
      error "header inside the beats of a write";
    end;
    if !isundefined(pending[p][t].chan) then
      error "header for a tag already outstanding at a controller";
    end;
    for u : Tag do
      if tags[p][u].state != Free & u != t & older(p, u, t) then
        if tags[p][u].addr = m.addr & not_arrived(p, u) then
          error "request overtook an older request of its port to the same address";
        end;
      end;
    end;
    pending[p][t].chan := c;
    pending[p][t].write := m.write;
    pending[p][t].addr := m.addr;
    if m.write then
      pending[p][t].done := false;
      receiving[c].port := p;
      receiving[c].tag := t;
      receiving[c].beats := 0;
    else
      if overtakes(p, t, false) then
        error "read performed ahead of an older write of its port to the same address";
      end;
      tags[p][t].expect := memory[m.addr];
      pending[p][t].value := memory[m.addr];
      pending[p][t].done := true;
      pending[p][t].left[0] := true;
      pending[p][t].left[1] := true;
    end;
  else
    if isundefined(receiving[c].port) then
      error "data beat with no write open at the controller";
    end;
    if receiving[c].port != p | receiving[c].tag != t | receiving[c].beats + 1 != m.beat then
      error "data beat out of order or from another request";
    end;
    receiving[c].beats := m.beat;
    if m.beat = WRITE_BEATS then
      if overtakes(p, t, true) then
        error "write performed ahead of an older request of its port to the same address";
      end;
      memory[pending[p][t].addr] := p + 1;
      pending[p][t].value := p + 1;
      pending[p][t].done := true;
      pending[p][t].left[0] := true;
      pending[p][t].left[1] := false;
      undefine receiving[c];
    end;
  end;
end;

procedure send_on_credit(c : Chan; m : Message);
begin
  if credits[c] = 0 then
    error "beat sent to a channel without a credit";
  end;
  credits[c] := credits[c] - 1;
  owed[c] := owed[c] + 1;
  deliver_to_controller(c, m);
end;

procedure accept_header(p : Port; a : Addr; w : boolean);
var t : Tag; c : Chan;
begin
  t := (head[p] + outstanding[p]) % TAGS;
  if tags[p][t].state != Free then
    error "tag assigned while still owned";
  end;
  c := channel_of(a, cfg);
  tags[p][t].state := Queued;
  tags[p][t].write := w;
  tags[p][t].addr := a;
  tags[p][t].chan := c;
  tags[p][t].got[0] := false;
  tags[p][t].got[1] := false;
  if w then
    due[p] := WRITE_BEATS;
    open_tag[p] := t;
    free_entries[p] := free_entries[p] - (1 + WRITE_BEATS);
  else
    free_entries[p] := free_entries[p] - 1;
  end;
  take_entry(p, t, 0);
  outstanding[p] := outstanding[p] + 1;
  voq[p][c].tags[voq[p][c].count] := t;
  voq[p][c].count := voq[p][c].count + 1;
end;

procedure pop_voq(p : Port; c : Chan);
begin
  for i : Tag do
    if i + 1 < voq[p][c].count then
      voq[p][c].tags[i] := voq[p][c].tags[i + 1];
    end;
  end;
  voq[p][c].count := voq[p][c].count - 1;
  undefine voq[p][c].tags[voq[p][c].count];
end;

startstate "reset"
begin
  cfg := 0;
  change_pending := false;
  for p : Port do
    for t : Tag do
      tags[p][t].state := Free;
      undefine tags[p][t].write;
      undefine tags[p][t].addr;
      undefine tags[p][t].chan;
      undefine tags[p][t].value;
      undefine tags[p][t].expect;
      undefine tags[p][t].got;
      undefine pending[p][t];
    end;
    head[p] := 0;
    outstanding[p] := 0;
    undefine entries[p];
    free_entries[p] := ENTRIES;
    due[p] := 0;
    undefine open_tag[p];
    for c : Chan do
      voq[p][c].count := 0;
      undefine voq[p][c].tags;
    end;
    drain_beat[p] := 0;
    next_answer[p] := 0;
    next_answer_beat[p] := 0;
  end;
  for c : Chan do
    undefine lock[c];
    credits[c] := 0;
    owed[c] := ALLOWANCE;
    undefine receiving[c];
  end;
  for a : Addr do
    memory[a] := 0;
  end;
end;

-- l2 requests

ruleset p : Port; a : Addr do
  rule "read header"
    due[p] = 0 & !change_pending & outstanding[p] < tag_limit(p) & free_entries[p] >= 1
  ==>
  begin
    accept_header(p, a, false);
  end;

  rule "write header"
    due[p] = 0 & !change_pending & outstanding[p] < tag_limit(p) & free_entries[p] >= 1 + WRITE_BEATS
  ==>
  begin
    accept_header(p, a, true);
  end;
end;

ruleset p : Port do
  rule "data beat"
    due[p] > 0 & (!OLD_CHANGE_RULE | !change_pending)
  ==>
  var t : Tag;
  begin
    t := open_tag[p];
    take_entry(p, t, WRITE_BEATS + 1 - due[p]);
    due[p] := due[p] - 1;
    if due[p] = 0 then
      undefine open_tag[p];
    end;
  end;
end;

-- allocator and request crossbar

ruleset p : Port; c : Chan do
  rule "send header"
    voq[p][c].count > 0 & isundefined(lock[c].port) & !port_locked(p) & credits[c] > 0
  ==>
  var t : Tag; m : Message;
  begin
    t := voq[p][c].tags[0];
    if tags[p][t].state != Queued | tags[p][t].chan != c then
      error "queue head is not a queued request of this channel";
    end;
    release_entry(p, t, 0);
    m.port := p;
    m.tag := t;
    m.beat := 0;
    m.write := tags[p][t].write;
    m.addr := tags[p][t].addr;
    send_on_credit(c, m);
    tags[p][t].state := Sent;
    if tags[p][t].write then
      lock[c].port := p;
      lock[c].tag := t;
      lock[c].beat := 1;
    end;
    pop_voq(p, c);
  end;
end;

ruleset c : Chan do
  rule "send data beat"
    !isundefined(lock[c].port) & credits[c] > 0
    & owners(lock[c].port, lock[c].tag, lock[c].beat) > 0
  ==>
  var m : Message;
  begin
    m.port := lock[c].port;
    m.tag := lock[c].tag;
    m.beat := lock[c].beat;
    m.write := true;
    undefine m.addr;
    release_entry(m.port, m.tag, m.beat);
    send_on_credit(c, m);
    if lock[c].beat = WRITE_BEATS then
      undefine lock[c];
    else
      lock[c].beat := lock[c].beat + 1;
    end;
  end;

  rule "credit"
    owed[c] > 0
  ==>
  begin
    if credits[c] = ALLOWANCE then
      error "credit returned beyond the allowance";
    end;
    owed[c] := owed[c] - 1;
    credits[c] := credits[c] + 1;
  end;
end;

-- responses, in any order, into the reorder buffer

ruleset p : Port; t : Tag; b : RspBeat do
  rule "response beat"
    !isundefined(pending[p][t].chan) & pending[p][t].done & pending[p][t].left[b]
  ==>
  begin
    if tags[p][t].state != Sent | tags[p][t].write != pending[p][t].write | tags[p][t].got[b] then
      error "response for a tag or beat that is not expected";
    end;
    if !tags[p][t].write then
      if tags[p][t].got[1 - b] then
        if tags[p][t].value != pending[p][t].value then
          error "two beats of one read carry different data";
        end;
      end;
      tags[p][t].value := pending[p][t].value;
    end;
    tags[p][t].got[b] := true;
    pending[p][t].left[b] := false;
    if !pending[p][t].left[0] & !pending[p][t].left[1] then
      undefine pending[p][t];
    end;
  end;
end;

-- drain in request order

ruleset p : Port do
  rule "drain"
    outstanding[p] > 0 & tags[p][head[p]].state = Sent & tags[p][head[p]].got[drain_beat[p]]
  ==>
  var t : Tag; last : boolean;
  begin
    t := head[p];
    last := tags[p][t].write | drain_beat[p] = 1;
    if t != next_answer[p] | drain_beat[p] != next_answer_beat[p] then
      error "response out of request order";
    end;
    if !tags[p][t].write & tags[p][t].value != tags[p][t].expect then
      error "read returns data other than the memory held when it was performed";
    end;
    if last then
      undefine tags[p][t];
      tags[p][t].state := Free;
      head[p] := (t + 1) % TAGS;
      outstanding[p] := outstanding[p] - 1;
      drain_beat[p] := 0;
      next_answer[p] := (next_answer[p] + 1) % TAGS;
      next_answer_beat[p] := 0;
    else
      drain_beat[p] := 1;
      next_answer_beat[p] := 1;
    end;
  end;
end;

-- configuration change at quiesce

rule "request change"
  !change_pending
==>
begin
  change_pending := true;
end;

rule "apply change"
  change_pending & forall p : Port do due[p] = 0 & outstanding[p] = 0 end
==>
begin
  cfg := 1 - cfg;
  change_pending := false;
end;

-- ownership

invariant "tag owned exactly while in the window"
  forall p : Port do forall t : Tag do
    (tags[p][t].state != Free) = in_window(p, t)
  end end;

invariant "entries conserved"
  forall p : Port do
    used_entries(p) + free_entries[p] + due[p] = ENTRIES
  end;

invariant "entry owned by a live tag"
  forall p : Port do forall e : Entry do
    isundefined(entries[p][e].tag) | tags[p][entries[p][e].tag].state != Free
  end end;

invariant "queued tag in exactly its own queue"
  forall p : Port do forall t : Tag do
    forall c : Chan do
      (tags[p][t].state = Queued & tags[p][t].chan = c)
        = (exists i : Tag do i < voq[p][c].count & voq[p][c].tags[i] = t end)
    end
  end end;

invariant "one configuration in flight"
  forall p : Port do forall t : Tag do
    tags[p][t].state = Free | tags[p][t].chan = channel_of(tags[p][t].addr, cfg)
  end end;

invariant "credits conserved"
  forall c : Chan do credits[c] + owed[c] = ALLOWANCE end;

-- progress

liveness "every port can drain and a change can apply"
  !CHECK_PROGRESS |
  !change_pending & forall p : Port do outstanding[p] = 0 & due[p] = 0 end;
