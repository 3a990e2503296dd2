-- ============================================================================
-- hub_link.m  Hub link of one port pair, cycle by cycle
-- ============================================================================

-- ---- Sizes and variants ----------------------------------------------------

const
  CREDITS      : 2;       -- extract credits, far buffer and reassembly depth
  SHORTEST     : 2;       -- shortest packet in FIFO words
  LONGEST      : 3;       -- longest packet in FIFO words
  SEQUENCE     : 4;       -- word tag range, at least 2 * CREDITS

  -- The merger starts a packet on its first word. With false it waits for
  -- the whole packet in the reassembly buffer, as fixed beat spacing needs.
  CUT_THROUGH  : true;

  -- The near node gives far words the output slots that its own reads leave
  -- free, and reads its own FIFO at most every other cycle while far words
  -- wait, as the link node RTL does. With false it grants own and far slots
  -- in turn at read issue.
  FREE_SLOTS   : true;

  -- With slots granted at read issue, the near arbiter counts far slots
  -- already granted against the far buffer. With false it sees only the
  -- buffer count.
  COUNT_GRANTED_FAR : true;

  -- Check the insert channel and its credit return instead of the extract
  -- channel. The two share no state, so each is checked alone.
  INSERT_CHANNEL : false;
  INSERTS      : 2;       -- insertion credits per port

  -- The near node holds freed-word returns of both ports in counters and
  -- sends one a cycle. With false it forwards the far port's return and
  -- sends its own only in a cycle without one.
  MERGE_RETURNS : true;

  FAR          : 0;
  NEAR         : 1;

-- ---- Types -----------------------------------------------------------------

type
  port_t       : 0..1;
  count_t      : 0..CREDITS;
  length_t     : 0..LONGEST;
  seq_t        : 0..SEQUENCE-1;
  return_t     : 1..2;

  word_t : record
    seq        : seq_t;
    last       : boolean;
  end;

  slot_kind_t  : enum { SLOT_EMPTY, SLOT_OWN, SLOT_FAR };

  slot_t : record
    kind       : slot_kind_t;
    word       : word_t;
  end;

  link_t : record
    valid      : boolean;
    port       : port_t;
    word       : word_t;
  end;

  node_t : record
    credit     : count_t;
    remaining  : length_t;
    next_seq   : seq_t;
    read       : slot_t;
    data       : slot_t;
    up         : link_t;
  end;

  buffer_t : record
    count      : count_t;
    entry      : array [0..CREDITS-1] of word_t;
  end;

  credit_t : record
    valid      : boolean;
    port       : port_t;
    count      : return_t;
  end;

  beat_t : record
    valid      : boolean;
    port       : port_t;
    words      : return_t;
    entry      : array [0..1] of word_t;
  end;

  system_t : record
    node       : array [port_t] of node_t;
    far_buffer : buffer_t;
    far_capture: link_t;
    far_last   : boolean;
    hub_buffer : array [port_t] of buffer_t;
    hub_credit : credit_t;
    near_credit: credit_t;
    busy       : boolean;
    serving    : port_t;
    served     : port_t;
    beat       : beat_t;
    expect     : array [port_t] of seq_t;
    open       : boolean;
    open_port  : port_t;
  end;

  insert_count_t : 0..INSERTS;

  ins_word_t : record
    valid      : boolean;
    port       : port_t;
  end;

  insert_t : record
    credit     : array [port_t] of insert_count_t;
    hub_word   : ins_word_t;
    near_word  : ins_word_t;
    fifo       : array [port_t] of insert_count_t;
    far_return : boolean;
    pending    : array [port_t] of insert_count_t;
    near_last  : port_t;
    up_return  : ins_word_t;
  end;

var
  s : system_t;
  t : insert_t;

-- ---- Helpers ---------------------------------------------------------------

function next_seq_of(x : seq_t) : seq_t;
begin
  return (x + 1) % SEQUENCE;
end;

procedure clear_slot(var x : slot_t);
begin
  x.kind := SLOT_EMPTY;
  undefine x.word;
end;

procedure clear_link(var x : link_t);
begin
  x.valid := false;
  undefine x.port;
  undefine x.word;
end;

procedure clear_credit(var x : credit_t);
begin
  x.valid := false;
  undefine x.port;
  undefine x.count;
end;

procedure clear_beat(var x : beat_t);
begin
  x.valid := false;
  undefine x.port;
  undefine x.words;
  undefine x.entry;
end;

procedure clear_buffer(var x : buffer_t);
begin
  x.count := 0;
  undefine x.entry;
end;

procedure pop(var x : buffer_t);
begin
  assert x.count > 0 "pop from an empty buffer";
  for i := 0 to CREDITS-2 do
    x.entry[i] := x.entry[i+1];
  end;
  undefine x.entry[CREDITS-1];
  x.count := x.count - 1;
end;

procedure push(var x : buffer_t; w : word_t);
begin
  assert x.count < CREDITS "push into a full buffer";
  x.entry[x.count] := w;
  x.count := x.count + 1;
end;

-- Far slots already granted and not yet taken from the far buffer
function granted_far(x : system_t) : 0..2;
var total : 0..2;
begin
  total := 0;
  if x.node[NEAR].read.kind = SLOT_FAR then
    total := total + 1;
  end;
  if x.node[NEAR].data.kind = SLOT_FAR then
    total := total + 1;
  end;
  return total;
end;

-- A packet whose last word is in the reassembly buffer
function whole_packet(x : buffer_t) : boolean;
begin
  for i := 0 to CREDITS-1 do
    if i < x.count then
      if x.entry[i].last then
        return true;
      end;
    end;
  end;
  return false;
end;

function other(p : port_t) : port_t;
begin
  return 1 - p;
end;

-- ---- Reset -----------------------------------------------------------------

startstate "reset"
begin
  for p : port_t do
    t.credit[p] := INSERTS;
    t.fifo[p] := 0;
    t.pending[p] := 0;
  end;
  t.hub_word.valid := false;
  undefine t.hub_word.port;
  t.near_word.valid := false;
  undefine t.near_word.port;
  t.far_return := false;
  t.near_last := FAR;
  t.up_return.valid := false;
  undefine t.up_return.port;

  for p : port_t do
    s.node[p].credit := CREDITS;
    s.node[p].remaining := 0;
    s.node[p].next_seq := 0;
    clear_slot(s.node[p].read);
    clear_slot(s.node[p].data);
    clear_link(s.node[p].up);
    clear_buffer(s.hub_buffer[p]);
    s.expect[p] := 0;
  end;
  clear_buffer(s.far_buffer);
  clear_link(s.far_capture);
  s.far_last := false;
  clear_credit(s.hub_credit);
  clear_credit(s.near_credit);
  s.busy := false;
  undefine s.serving;
  s.served := 1;
  clear_beat(s.beat);
  s.open := false;
  undefine s.open_port;
end;

-- ---- One clk_video cycle ---------------------------------------------------

-- Each rule instance is one cycle with its inputs: the length of a span that
-- has become complete at an idle port (0 for none) and aud_ready. Every next
-- value is computed from the current state s into n, as registers load.

ruleset span_far : length_t; span_near : length_t; ready : boolean do
rule "clk_video"
  !INSERT_CHANNEL
  & (span_far = 0 | (span_far >= SHORTEST & s.node[FAR].remaining = 0))
  & (span_near = 0 | (span_near >= SHORTEST & s.node[NEAR].remaining = 0))
==>
var
  n         : system_t;
  remaining : array [port_t] of length_t;
  own_ready : array [port_t] of boolean;
  far_ready : boolean;
  far_busy  : boolean;
  grant     : array [port_t] of slot_kind_t;
  returned  : array [port_t] of 0..2;
  word      : word_t;
  p         : port_t;
  found     : boolean;
  loadable  : boolean;
begin
  n := s;

  -- Spans visible to the link nodes
  remaining[FAR] := s.node[FAR].remaining;
  remaining[NEAR] := s.node[NEAR].remaining;
  if remaining[FAR] = 0 then
    remaining[FAR] := span_far;
  end;
  if remaining[NEAR] = 0 then
    remaining[NEAR] := span_near;
  end;

  -- Arbitration in both nodes
  for q : port_t do
    own_ready[q] := remaining[q] > 0 & s.node[q].credit > 0;
  end;
  if COUNT_GRANTED_FAR then
    far_ready := s.far_buffer.count > granted_far(s);
  else
    far_ready := s.far_buffer.count > 0;
  end;

  far_busy := s.far_buffer.count > 0 | s.far_capture.valid;

  grant[FAR] := own_ready[FAR] ? SLOT_OWN : SLOT_EMPTY;
  if FREE_SLOTS then
    if own_ready[NEAR] & (s.node[NEAR].read.kind != SLOT_OWN | !far_busy) then
      grant[NEAR] := SLOT_OWN;
    else
      grant[NEAR] := SLOT_EMPTY;
    end;
  elsif own_ready[NEAR] & far_ready then
    grant[NEAR] := s.far_last ? SLOT_OWN : SLOT_FAR;
  elsif own_ready[NEAR] then
    grant[NEAR] := SLOT_OWN;
  elsif far_ready then
    grant[NEAR] := SLOT_FAR;
  else
    grant[NEAR] := SLOT_EMPTY;
  end;
  if grant[NEAR] != SLOT_EMPTY & !FREE_SLOTS then
    n.far_last := grant[NEAR] = SLOT_FAR;
  end;

  -- Read issue and the two-cycle SRAM pipeline
  for q : port_t do
    n.node[q].data := s.node[q].read;
    clear_slot(n.node[q].read);
    n.node[q].remaining := remaining[q];
    if grant[q] = SLOT_OWN then
      n.node[q].read.kind := SLOT_OWN;
      n.node[q].read.word.seq := s.node[q].next_seq;
      n.node[q].read.word.last := remaining[q] = 1;
      n.node[q].remaining := remaining[q] - 1;
      n.node[q].next_seq := next_seq_of(s.node[q].next_seq);
    elsif grant[q] = SLOT_FAR then
      n.node[q].read.kind := SLOT_FAR;
    end;
  end;

  -- Link output registers
  for q : port_t do
    clear_link(n.node[q].up);
    if s.node[q].data.kind = SLOT_OWN then
      n.node[q].up.valid := true;
      n.node[q].up.port := q;
      n.node[q].up.word := s.node[q].data.word;
    elsif s.node[q].data.kind = SLOT_FAR then
      n.node[q].up.valid := true;
      n.node[q].up.port := FAR;
      assert s.far_buffer.count > 0 "far slot granted with an empty far buffer";
      n.node[q].up.word := s.far_buffer.entry[0];
      pop(n.far_buffer);
    elsif FREE_SLOTS & q = NEAR & s.far_buffer.count > 0 then
      n.node[q].up.valid := true;
      n.node[q].up.port := FAR;
      n.node[q].up.word := s.far_buffer.entry[0];
      pop(n.far_buffer);
    end;
  end;

  -- Far words into the near node's far buffer, through a capture register
  -- when slots are free slots
  if FREE_SLOTS then
    if s.far_capture.valid then
      push(n.far_buffer, s.far_capture.word);
    end;
    n.far_capture := s.node[FAR].up;
  elsif s.node[FAR].up.valid then
    push(n.far_buffer, s.node[FAR].up.word);
  end;
  if s.node[FAR].up.valid then
    assert s.node[FAR].up.port = FAR "far link carries a near word";
  end;

  -- Credit return, hub to near, near to far
  returned[FAR] := 0;
  returned[NEAR] := 0;
  clear_credit(n.near_credit);
  if s.hub_credit.valid then
    if s.hub_credit.port = NEAR then
      returned[NEAR] := s.hub_credit.count;
    else
      n.near_credit := s.hub_credit;
    end;
  end;
  if s.near_credit.valid then
    assert s.near_credit.port = FAR "near node forwarded its own credits";
    returned[FAR] := s.near_credit.count;
  end;
  for q : port_t do
    assert s.node[q].credit + returned[q] - (grant[q] = SLOT_OWN ? 1 : 0) <= CREDITS
      "credit counter over its limit";
    n.node[q].credit := s.node[q].credit + returned[q] - (grant[q] = SLOT_OWN ? 1 : 0);
  end;

  -- Audio stream acceptance and its checks
  if s.beat.valid & ready then
    for i := 0 to 1 do
      if i < s.beat.words then
        word := s.beat.entry[i];
        assert word.seq = n.expect[s.beat.port] "word out of order, lost or repeated";
        n.expect[s.beat.port] := next_seq_of(word.seq);
        if n.open then
          assert n.open_port = s.beat.port "two packets interleaved on the audio stream";
        else
          n.open := true;
          n.open_port := s.beat.port;
        end;
        if word.last then
          assert i + 1 = s.beat.words "beat runs past the end of a packet";
          n.open := false;
          undefine n.open_port;
          n.busy := false;
          undefine n.serving;
        end;
      end;
    end;
    clear_beat(n.beat);
  end;

  -- Merger, packet-level round robin
  clear_credit(n.hub_credit);
  if !s.beat.valid then
    found := s.busy;
    if s.busy then
      p := s.serving;
    else
      p := other(s.served);
      for k := 0 to 1 do
        if !found then
          if s.hub_buffer[p].count > 0 & (CUT_THROUGH | whole_packet(s.hub_buffer[p])) then
            found := true;
          else
            p := other(p);
          end;
        end;
      end;
      if found then
        n.busy := true;
        n.serving := p;
        n.served := p;
      end;
    end;
    if found then
      loadable := s.hub_buffer[p].count >= 2
                  | (s.hub_buffer[p].count = 1 & s.hub_buffer[p].entry[0].last);
      if loadable then
        n.beat.valid := true;
        n.beat.port := p;
        n.beat.entry[0] := s.hub_buffer[p].entry[0];
        pop(n.hub_buffer[p]);
        n.beat.words := 1;
        if !s.hub_buffer[p].entry[0].last then
          n.beat.entry[1] := s.hub_buffer[p].entry[1];
          pop(n.hub_buffer[p]);
          n.beat.words := 2;
        end;
        n.hub_credit.valid := true;
        n.hub_credit.port := p;
        n.hub_credit.count := n.beat.words;
      end;
    end;
  end;

  -- Near link into the reassembly buffers
  if s.node[NEAR].up.valid then
    push(n.hub_buffer[s.node[NEAR].up.port], s.node[NEAR].up.word);
  end;

  s := n;
end;
end;

-- ---- One clk_video cycle, insert channel -----------------------------------

-- Inputs are the port that the scheduler sends a word to (2 for none) and
-- whether each port's inserter frees a FIFO word in this cycle.

ruleset send : 0..2; free_far : boolean; free_near : boolean do
rule "clk_video insert"
  INSERT_CHANNEL
  & (send = 2 | t.credit[send] > 0)
  & (!free_far | t.fifo[FAR] > 0)
  & (!free_near | t.fifo[NEAR] > 0)
==>
var
  n      : insert_t;
  freed  : array [port_t] of boolean;
begin
  n := t;
  freed[FAR] := free_far;
  freed[NEAR] := free_near;

  -- Scheduler word into the down bundle
  n.hub_word.valid := send != 2;
  undefine n.hub_word.port;
  if send != 2 then
    n.hub_word.port := send;
    n.credit[send] := n.credit[send] - 1;
  end;

  -- Near node, own word or forward
  n.near_word.valid := false;
  undefine n.near_word.port;
  if t.hub_word.valid then
    if t.hub_word.port = NEAR then
      assert t.fifo[NEAR] + 1 - (freed[NEAR] ? 1 : 0) <= INSERTS "insertion FIFO overflow";
      n.fifo[NEAR] := n.fifo[NEAR] + 1;
    else
      n.near_word := t.hub_word;
    end;
  end;
  if t.near_word.valid then
    assert t.fifo[FAR] + 1 - (freed[FAR] ? 1 : 0) <= INSERTS "insertion FIFO overflow";
    n.fifo[FAR] := n.fifo[FAR] + 1;
  end;

  -- Inserters free words
  for p : port_t do
    if freed[p] then
      n.fifo[p] := n.fifo[p] - 1;
    end;
  end;
  n.far_return := freed[FAR];

  -- Near node returns one freed word a cycle
  n.up_return.valid := false;
  undefine n.up_return.port;
  if MERGE_RETURNS then
    if t.pending[FAR] > 0 & t.pending[NEAR] > 0 then
      n.up_return.port := t.near_last = FAR ? NEAR : FAR;
    elsif t.pending[FAR] > 0 then
      n.up_return.port := FAR;
    elsif t.pending[NEAR] > 0 then
      n.up_return.port := NEAR;
    end;
    if !isundefined(n.up_return.port) then
      n.up_return.valid := true;
      n.near_last := n.up_return.port;
      n.pending[n.up_return.port] := n.pending[n.up_return.port] - 1;
    end;
    if t.far_return then
      n.pending[FAR] := n.pending[FAR] + 1;
    end;
    if freed[NEAR] then
      n.pending[NEAR] := n.pending[NEAR] + 1;
    end;
  else
    if t.far_return then
      n.up_return.valid := true;
      n.up_return.port := FAR;
    elsif freed[NEAR] then
      n.up_return.valid := true;
      n.up_return.port := NEAR;
    end;
  end;

  -- Hub takes the return
  if t.up_return.valid then
    assert t.credit[t.up_return.port] < INSERTS "insertion credit over its limit";
    n.credit[t.up_return.port] := n.credit[t.up_return.port] + 1;
  end;

  t := n;
end;
end;

-- ---- Ownership, data and order ---------------------------------------------

-- Walk every place that holds a word of port p, oldest first. Each word must
-- carry the next tag, so it is held in exactly one place, in order, and the
-- walk ends at the source. Words in flight plus returns in flight plus the
-- credit counter must make up the whole credit limit.
function chain_holds(x : system_t; p : port_t) : boolean;
var
  tag    : seq_t;
  held   : 0..16;
begin
  tag := x.expect[p];
  held := 0;

  if x.beat.valid then
    if x.beat.port = p then
      for i := 0 to 1 do
        if i < x.beat.words then
          if x.beat.entry[i].seq != tag then return false; end;
          tag := next_seq_of(tag);
        end;
      end;
    end;
  end;

  for i := 0 to CREDITS-1 do
    if i < x.hub_buffer[p].count then
      if x.hub_buffer[p].entry[i].seq != tag then return false; end;
      tag := next_seq_of(tag);
      held := held + 1;
    end;
  end;

  if x.node[NEAR].up.valid then
    if x.node[NEAR].up.port = p then
      if x.node[NEAR].up.word.seq != tag then return false; end;
      tag := next_seq_of(tag);
      held := held + 1;
    end;
  end;

  if p = FAR then
    for i := 0 to CREDITS-1 do
      if i < x.far_buffer.count then
        if x.far_buffer.entry[i].seq != tag then return false; end;
        tag := next_seq_of(tag);
        held := held + 1;
      end;
    end;
    if x.far_capture.valid then
      if x.far_capture.word.seq != tag then return false; end;
      tag := next_seq_of(tag);
      held := held + 1;
    end;
    if x.node[FAR].up.valid then
      if x.node[FAR].up.word.seq != tag then return false; end;
      tag := next_seq_of(tag);
      held := held + 1;
    end;
  end;

  if x.node[p].data.kind = SLOT_OWN then
    if x.node[p].data.word.seq != tag then return false; end;
    tag := next_seq_of(tag);
    held := held + 1;
  end;
  if x.node[p].read.kind = SLOT_OWN then
    if x.node[p].read.word.seq != tag then return false; end;
    tag := next_seq_of(tag);
    held := held + 1;
  end;

  if tag != x.node[p].next_seq then return false; end;

  if x.hub_credit.valid then
    if x.hub_credit.port = p then
      held := held + x.hub_credit.count;
    end;
  end;
  if p = FAR & x.near_credit.valid then
    held := held + x.near_credit.count;
  end;
  return held + x.node[p].credit = CREDITS;
end;

invariant "far port words held once and in order"
  chain_holds(s, FAR);

invariant "near port words held once and in order"
  chain_holds(s, NEAR);

-- Every insertion credit is at the hub, on a word in flight or in a FIFO, or
-- on a return in flight.
function insert_holds(x : insert_t; p : port_t) : boolean;
var
  held : 0..3*INSERTS+4;
begin
  held := x.credit[p] + x.fifo[p] + x.pending[p];
  if x.hub_word.valid then
    if x.hub_word.port = p then held := held + 1; end;
  end;
  if p = FAR & x.near_word.valid then
    held := held + 1;
  end;
  if p = FAR & x.far_return then
    held := held + 1;
  end;
  if x.up_return.valid then
    if x.up_return.port = p then held := held + 1; end;
  end;
  return held = INSERTS;
end;

invariant "far insertion credits conserved"
  insert_holds(t, FAR);

invariant "near insertion credits conserved"
  insert_holds(t, NEAR);

-- ---- Deadlock --------------------------------------------------------------

-- From every state the link must be able to drain: no new spans, aud_ready
-- high, and every credit back at its port. A word stuck anywhere fails this.
liveness "link drains"
  INSERT_CHANNEL
  | s.node[FAR].credit = CREDITS & s.node[NEAR].credit = CREDITS
  & s.node[FAR].remaining = 0 & s.node[NEAR].remaining = 0 & !s.beat.valid;

liveness "insertion credits return"
  !INSERT_CHANNEL | (t.credit[FAR] = INSERTS & t.credit[NEAR] = INSERTS);

-- ---- Coverage --------------------------------------------------------------

-- Each cover belongs to one channel and holds at reset in the other run.

cover "far buffer full"
  INSERT_CHANNEL | (s.far_buffer.count = CREDITS);

cover "far packet on the audio stream, near port out of credits"
  INSERT_CHANNEL
  | (s.busy & s.serving = FAR & s.node[NEAR].credit = 0 & s.node[NEAR].remaining > 0);

cover "near packet on the audio stream, far port out of credits"
  INSERT_CHANNEL
  | (s.busy & s.serving = NEAR & s.node[FAR].credit = 0 & s.node[FAR].remaining > 0);

cover "packet longer than the reassembly buffer in flight"
  INSERT_CHANNEL
  | (s.busy & s.hub_buffer[s.serving].count = CREDITS
     & !s.hub_buffer[s.serving].entry[CREDITS-1].last & s.beat.valid);

cover "both ports on the link in turn"
  INSERT_CHANNEL
  | (s.node[NEAR].up.valid & s.node[NEAR].up.port = FAR & s.node[NEAR].data.kind = SLOT_OWN);

cover "far return arrives while a near return waits"
  !INSERT_CHANNEL | (t.far_return & t.pending[NEAR] > 0);

cover "insertion FIFO full"
  !INSERT_CHANNEL | (t.fifo[FAR] = INSERTS);
