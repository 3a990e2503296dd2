-- ============================================================================
-- bridge.m  Clock-domain bridge, resets and far-port register path
-- ============================================================================

-- ---- Sizes and variants ----------------------------------------------------

const
  VIDEO_RESET_VIDEO : 16;   -- rst_video_n low, clk_video cycles
  VIDEO_RESET_AHB   : 4;    -- rst_video_n low, clk_ahb cycles
  AHB_RESET_AHB     : 4;    -- ahb_hresetn low, clk_ahb cycles
  AHB_RESET_VIDEO   : 8;    -- ahb_hresetn low, clk_video cycles
  PULSES            : 2;    -- reset pulses in one run
  SIDEBAND_HOPS     : 3;    -- sb_reset registers from the hub to a far port
  ACK_STAGES        : 3;    -- acknowledge registers in clk_ahb before ack_seen

  -- Each half of the bridge is cleared by either reset, the other clock's
  -- through two stages that sample its pin. With false each half takes only
  -- its own reset.
  CROSS_RESET       : true;

  -- The video half takes a request into its dispatch register and issues it
  -- at the next edge. With false it issues it at the edge that sees it.
  DISPATCH_STAGE    : true;

  -- The video half stays in reset until the far ports leave reset, through
  -- a copy of the sideband delay in the hub. With false it leaves reset with
  -- the hub.
  BRIDGE_WAITS_FOR_PORTS : true;

  -- The slave decides on a copy of the AHB half's video reset, two clk_ahb
  -- stages later, which restarts as in reset after an AHB reset. With false
  -- it restarts as out of reset.
  FLAG_RESTARTS_IN_RESET : true;
  READY_WAIT        : 2;      -- cycles a new transfer waits for the flag

  -- An access that meets a video reset ends with ERROR, and a library write
  -- may already have taken effect. With false ERROR must mean no effect.
  ERROR_MAY_WRITE_LIBRARY : true;

-- ---- Types -----------------------------------------------------------------

type
  tag_t      : 0..1;
  kind_t     : enum { HUB, LIBRARY, PORT };
  slave_t    : enum { SLAVE_IDLE, SLAVE_CHECK, SLAVE_WAIT, SLAVE_ERROR1, SLAVE_ERROR2 };
  video_t    : enum { VIDEO_IDLE, VIDEO_ISSUE, VIDEO_LINK };

  -- Two reset stages, true while in reset
  sync_t : record
    first    : boolean;
    second   : boolean;
  end;

  message_t : record
    valid    : boolean;
    tag      : tag_t;
  end;

  access_t : record
    issued   : boolean;
    executed : boolean;
    library  : boolean;
    dead     : boolean;
    launched : boolean;
    erased   : boolean;
    orphaned : boolean;
  end;

var
  -- Pins and their lengths in each clock
  video_pin_low   : boolean;
  ahb_pin_low     : boolean;
  video_low_video : 0..VIDEO_RESET_VIDEO;
  video_low_ahb   : 0..VIDEO_RESET_AHB;
  ahb_low_ahb     : 0..AHB_RESET_AHB;
  ahb_low_video   : 0..AHB_RESET_VIDEO;
  pulses_left     : 0..PULSES;
  video_since_ahb : 0..2;

  -- Assertion still travelling to clk_video, and pin changes that the
  -- other clock's first stage has not yet sampled
  video_to_video    : boolean;
  video_changed_ahb : boolean;
  ahb_changed_video : boolean;

  -- Reset synchronizer and the two cross samplers
  hub_sync        : sync_t;      -- rst_video_n into clk_video
  video_in_ahb    : sync_t;      -- rst_video_n into clk_ahb
  ahb_in_video    : sync_t;      -- ahb_hresetn into clk_video

  -- AHB slave and AHB half
  slave           : slave_t;
  slave_tag       : tag_t;
  slave_kind      : kind_t;
  slave_met_reset : boolean;
  request         : boolean;
  ack_stage       : array [1..ACK_STAGES] of boolean;
  ack_seen        : boolean;
  bundle_kind     : kind_t;
  bundle_tag      : tag_t;
  next_tag        : tag_t;

  -- Video half
  video           : video_t;
  video_kind      : kind_t;
  video_tag       : tag_t;
  request_first   : boolean;
  request_second  : boolean;
  acknowledge     : boolean;
  response_tag    : tag_t;

  -- Request and response path to the far port
  sideband        : array [1..SIDEBAND_HOPS] of boolean;   -- hub first
  hub_request     : message_t;
  near_request    : message_t;
  far_response    : message_t;
  near_response   : message_t;

  -- Video reset flag of the slave
  slave_count     : 0..READY_WAIT;
  flag_first      : boolean;
  flag_second     : boolean;

  -- Checker state per access tag, and a video reset that has not yet
  -- reached the far port
  access          : array [tag_t] of access_t;
  erase_due       : boolean;

-- ---- Helpers ---------------------------------------------------------------

function in_reset(x : sync_t) : boolean;
begin
  return x.second;
end;

procedure hold_sync(var x : sync_t);
begin
  x.first := true;
  x.second := true;
end;

-- Asserted at once, released by two stages
procedure step_sync(var x : sync_t; pin_low : boolean);
begin
  if pin_low then
    hold_sync(x);
  else
    x.second := x.first;
    x.first := false;
  end;
end;

-- Pin taken as data, on assertion as well as on release
procedure step_cross(var x : sync_t; pin_low : boolean);
begin
  x.second := x.first;
  x.first := pin_low;
end;

procedure clear_message(var x : message_t);
begin
  x.valid := false;
  undefine x.tag;
end;

function ahb_half_reset() : boolean;
begin
  return ahb_pin_low | (CROSS_RESET & in_reset(video_in_ahb));
end;

function port_reset() : boolean;
begin
  return sideband[SIDEBAND_HOPS];
end;

function video_half_reset() : boolean;
begin
  return in_reset(hub_sync)
         | (BRIDGE_WAITS_FOR_PORTS & port_reset())
         | (CROSS_RESET & in_reset(ahb_in_video));
end;

procedure clear_ahb_half();
begin
  request := false;
  for i := 1 to ACK_STAGES do
    ack_stage[i] := false;
  end;
  ack_seen := false;
end;

procedure clear_video_half();
begin
  video := VIDEO_IDLE;
  undefine video_kind;
  undefine video_tag;
  request_first := false;
  request_second := false;
  acknowledge := false;
end;

procedure clear_slave();
begin
  slave := SLAVE_IDLE;
  undefine slave_tag;
  undefine slave_kind;
  slave_met_reset := false;
  slave_count := 0;
end;

procedure restart_flag();
begin
  flag_first := FLAG_RESTARTS_IN_RESET;
  flag_second := FLAG_RESTARTS_IN_RESET;
end;

-- An access issued before ahb_hresetn fell, which the video half has
-- neither executed nor taken into the link when the reset reaches it, is
-- void and may never take effect.
procedure orphan_waiting_access();
begin
  for t : tag_t do
    if access[t].issued & !access[t].executed & !access[t].launched then
      access[t].orphaned := true;
    end;
  end;
end;

procedure void_orphaned_access();
begin
  for t : tag_t do
    if access[t].orphaned & !access[t].executed & !access[t].launched then
      access[t].dead := true;
    end;
    access[t].orphaned := false;
  end;
end;

-- Registers written so far are cleared by a video reset, the hub's at the
-- pin and a far port's while its sideband reset is asserted.
procedure erase_executed();
begin
  for t : tag_t do
    if access[t].executed then
      access[t].erased := true;
    end;
  end;
end;

procedure execute(t : tag_t; library : boolean);
begin
  assert access[t].issued "access executed that was never issued";
  assert !access[t].executed "access replayed";
  assert !access[t].dead "access executed after its master was reset";
  access[t].executed := true;
  access[t].library := library;
end;

procedure issue_access();
begin
  switch video_kind
  case HUB:
    execute(video_tag, false);
    response_tag := video_tag;
    acknowledge := !acknowledge;
    video := VIDEO_IDLE;
    undefine video_tag;
  case LIBRARY:
    execute(video_tag, true);
    response_tag := video_tag;
    acknowledge := !acknowledge;
    video := VIDEO_IDLE;
    undefine video_tag;
  case PORT:
    assert access[video_tag].issued & !access[video_tag].dead "stale access sent to a port";
    access[video_tag].launched := true;
    hub_request.valid := true;
    hub_request.tag := video_tag;
    video := VIDEO_LINK;
  end;
  undefine video_kind;
end;

-- A video reset clears every register that an access can write, but not the
-- packet library.
procedure respond_error();
begin
  if !ERROR_MAY_WRITE_LIBRARY then
    assert !access[slave_tag].library "ERROR response to a library write that took effect";
  end;
  assert !access[slave_tag].executed | access[slave_tag].library
         | access[slave_tag].erased | erase_due
    "ERROR response to a register write that took effect";
  slave := SLAVE_ERROR1;
end;

-- ---- Power-up --------------------------------------------------------------

-- Both pins start low, so power-up is the first pulse of each. The bundle
-- and acknowledge data registers have no reset and start undefined. A video
-- reset leaves the acknowledge data alone, so an acknowledge still on its
-- way to clk_ahb returns it. The cross samplers have no reset either, and
-- start as in reset, which two edges at a low pin give.

startstate "power-up"
begin
  video_pin_low := true;
  ahb_pin_low := true;
  video_low_video := 0;
  video_low_ahb := 0;
  ahb_low_ahb := 0;
  ahb_low_video := 0;
  pulses_left := PULSES;
  video_since_ahb := 1;
  video_to_video := false;
  video_changed_ahb := false;
  ahb_changed_video := false;
  hold_sync(hub_sync);
  hold_sync(video_in_ahb);
  hold_sync(ahb_in_video);
  clear_slave();
  clear_ahb_half();
  undefine bundle_kind;
  undefine bundle_tag;
  next_tag := 0;
  clear_video_half();
  undefine response_tag;
  restart_flag();
  erase_due := false;
  for i := 1 to SIDEBAND_HOPS do
    sideband[i] := true;
  end;
  clear_message(hub_request);
  clear_message(near_request);
  clear_message(far_response);
  clear_message(near_response);
  for t : tag_t do
    access[t].issued := false;
    access[t].executed := false;
    access[t].library := false;
    access[t].dead := false;
    access[t].launched := false;
    access[t].erased := false;
    access[t].orphaned := false;
  end;
end;

-- ---- Reset pins ------------------------------------------------------------

rule "rst_video_n falls"
  !video_pin_low & pulses_left > 0
==>
begin
  video_pin_low := true;
  video_low_video := 0;
  video_low_ahb := 0;
  pulses_left := pulses_left - 1;
  video_to_video := true;
  video_changed_ahb := true;
  erase_executed();
  erase_due := true;
end;

rule "rst_video_n rises"
  video_pin_low & !video_to_video
  & video_low_video = VIDEO_RESET_VIDEO & video_low_ahb = VIDEO_RESET_AHB
==>
begin
  video_pin_low := false;
  video_changed_ahb := true;
  undefine video_low_video;
  undefine video_low_ahb;
end;

rule "ahb_hresetn falls"
  !ahb_pin_low & pulses_left > 0
==>
begin
  ahb_pin_low := true;
  ahb_low_ahb := 0;
  ahb_low_video := 0;
  pulses_left := pulses_left - 1;
  ahb_changed_video := true;
  clear_slave();
  clear_ahb_half();
  restart_flag();
  orphan_waiting_access();
end;

rule "ahb_hresetn rises"
  ahb_pin_low
  & ahb_low_ahb = AHB_RESET_AHB & ahb_low_video = AHB_RESET_VIDEO
==>
begin
  ahb_pin_low := false;
  ahb_changed_video := true;
  undefine ahb_low_ahb;
  undefine ahb_low_video;
end;

-- The asynchronous assertion of hub_sync lands before the next clk_video
-- edge, and a clk_ahb edge may come first.

rule "video reset reaches clk_video"
  video_to_video
==>
begin
  video_to_video := false;
  hold_sync(hub_sync);
  sideband[1] := true;
  clear_message(hub_request);
  clear_video_half();
end;

-- ---- clk_ahb edge ----------------------------------------------------------

-- Between two clk_ahb edges there are one or two clk_video edges
-- (10 ns against 6.734 ns). Each rule instance is one edge with the master's
-- choice of a new transfer.
--
-- A cross sampler's first stage may take the old pin level at the first
-- edge after a change, while the stages that sample the other half's
-- toggles already see the reset's effect. The pin's path is bounded by one
-- video period, so the next edge takes the new level.

ruleset start : boolean; kind : kind_t; late : boolean do
rule "clk_ahb"
  video_since_ahb >= 1 & (start | kind = HUB) & (!late | video_changed_ahb)
==>
var
  done          : boolean;
  was_reset     : boolean;
  entering      : boolean;
  ready         : boolean;
begin
  video_since_ahb := 0;
  was_reset := ahb_half_reset();

  if video_pin_low & video_low_ahb < VIDEO_RESET_AHB then
    video_low_ahb := video_low_ahb + 1;
  end;
  if ahb_pin_low & ahb_low_ahb < AHB_RESET_AHB then
    ahb_low_ahb := ahb_low_ahb + 1;
  end;

  -- Acknowledge stages and edge detector
  done := ack_stage[ACK_STAGES] != ack_seen;
  if !was_reset then
    if done then
      assert slave = SLAVE_WAIT "acknowledge that no access waits for";
    end;
    ack_seen := ack_stage[ACK_STAGES];
    for i := ACK_STAGES to 2 by -1 do
      ack_stage[i] := ack_stage[i-1];
    end;
    ack_stage[1] := acknowledge;
  end;

  -- Slave
  if !ahb_pin_low then
    ready := !flag_second;
    switch slave
    case SLAVE_IDLE:
      if start then
        slave_tag := next_tag;
        slave_kind := kind;
        slave_met_reset := false;
        slave_count := 0;
        next_tag := 1 - next_tag;
        access[slave_tag].issued := true;
        access[slave_tag].executed := false;
        access[slave_tag].library := false;
        access[slave_tag].dead := false;
        access[slave_tag].launched := false;
        access[slave_tag].erased := false;
        access[slave_tag].orphaned := false;
        slave := SLAVE_CHECK;
      end;
    case SLAVE_CHECK:
      if ready then
        -- A launch at an edge after which the AHB half is in reset is lost,
        -- and so is any acknowledge then on its way.
        assert request = ack_stage[ACK_STAGES] | (CROSS_RESET & video_in_ahb.first)
          "bridge launched with an access in flight";
        assert (request_first = request & request_second = request & video = VIDEO_IDLE)
               | video_half_reset() | video_to_video
          "bundle rewritten while the video side may sample it";
        bundle_kind := slave_kind;
        bundle_tag := slave_tag;
        if !was_reset then
          request := !request;
        end;
        slave := SLAVE_WAIT;
      elsif slave_count = READY_WAIT then
        respond_error();
      else
        slave_count := slave_count + 1;
      end;
    case SLAVE_WAIT:
      if !ready then
        respond_error();
      elsif done then
        assert !slave_met_reset "access that met a video reset ends with OKAY";
        assert response_tag = slave_tag "response of another access";
        clear_slave();
      end;
    case SLAVE_ERROR1:
      slave := SLAVE_ERROR2;
    case SLAVE_ERROR2:
      clear_slave();
    end;
    flag_second := flag_first;
    flag_first := in_reset(video_in_ahb);
  end;

  -- Video reset into clk_ahb
  entering := video_in_ahb.first & !video_in_ahb.second;
  step_cross(video_in_ahb, video_pin_low != late);
  video_changed_ahb := false;
  if (slave = SLAVE_WAIT & in_reset(video_in_ahb))
     | (slave = SLAVE_CHECK & entering) then
    slave_met_reset := true;
  end;
  if CROSS_RESET & in_reset(video_in_ahb) then
    clear_ahb_half();
  end;
end;
end;

-- ---- clk_video edge --------------------------------------------------------

ruleset late : boolean do
rule "clk_video"
  video_since_ahb < 2 & !video_to_video & (!late | ahb_changed_video)
==>
var
  was_reset     : boolean;
  entering      : boolean;
  ports_reset   : boolean;
  hub_response  : message_t;
begin
  video_since_ahb := video_since_ahb + 1;
  was_reset := video_half_reset();
  ports_reset := port_reset();
  hub_response := near_response;

  if video_pin_low & video_low_video < VIDEO_RESET_VIDEO then
    video_low_video := video_low_video + 1;
  end;
  if ahb_pin_low & ahb_low_video < AHB_RESET_VIDEO then
    ahb_low_video := ahb_low_video + 1;
  end;

  -- Far port and the near node's forwarding registers
  if ports_reset then
    clear_message(near_request);
    clear_message(far_response);
    clear_message(near_response);
  else
    near_response := far_response;
    clear_message(far_response);
    if near_request.valid then
      execute(near_request.tag, false);
      far_response := near_request;
    end;
    near_request := hub_request;
  end;
  if hub_request.valid then
    assert !ports_reset "register request sent into a partition in reset";
  end;

  -- Video half
  clear_message(hub_request);
  if !was_reset then
    if hub_response.valid then
      assert video = VIDEO_LINK "register response that no access waits for";
      assert hub_response.tag = video_tag "register response of another access";
      response_tag := video_tag;
      acknowledge := !acknowledge;
      video := VIDEO_IDLE;
      undefine video_tag;
    elsif video = VIDEO_ISSUE then
      issue_access();
    elsif video = VIDEO_IDLE & request_second != acknowledge then
      assert !isundefined(bundle_tag) "request launched from reset values";
      video_kind := bundle_kind;
      video_tag := bundle_tag;
      video := VIDEO_ISSUE;
      if !DISPATCH_STAGE then
        issue_access();
      end;
    end;
    request_second := request_first;
    request_first := request;
  end;

  -- Sideband reset toward the partitions, one register per hop
  for i := SIDEBAND_HOPS to 2 by -1 do
    sideband[i] := sideband[i-1];
  end;
  sideband[1] := in_reset(hub_sync);
  if port_reset() then
    erase_executed();
    erase_due := false;
  end;

  step_sync(hub_sync, video_pin_low);

  -- AHB reset into clk_video
  entering := ahb_in_video.first & !ahb_in_video.second;
  step_cross(ahb_in_video, ahb_pin_low != late);
  ahb_changed_video := false;
  if entering then
    void_orphaned_access();
  end;

  if video_half_reset() then
    clear_video_half();
  end;
  if in_reset(hub_sync) then
    clear_message(hub_request);
  end;
end;
end;

-- ---- Deadlock --------------------------------------------------------------

-- Once the reset pulses are spent, every transfer must end.
liveness "every transfer ends"
  slave = SLAVE_IDLE | pulses_left > 0;

-- ---- Coverage --------------------------------------------------------------

cover "far-port access on the link"
  video = VIDEO_LINK & far_response.valid;

cover "transfer waits while the video half is still in reset"
  (slave = SLAVE_CHECK | slave = SLAVE_WAIT) & video_half_reset()
  & !video_pin_low & !ahb_pin_low;

cover "ERROR after the video side executed the access"
  slave = SLAVE_ERROR1 & access[slave_tag].executed;

cover "request on its way to the far port during an AHB reset"
  ahb_pin_low & near_request.valid;

cover "response dropped in an AHB reset"
  near_response.valid & video_half_reset() & !in_reset(hub_sync);

cover "cleared acknowledge one stage short of the edge detector"
  video_pin_low & !ahb_half_reset() & slave != SLAVE_WAIT
  & ack_seen & !ack_stage[ACK_STAGES - 1];

cover "stale request pending as the AHB reset arrives"
  video = VIDEO_IDLE & request_second != acknowledge & !video_half_reset()
  & !isundefined(bundle_tag) & access[bundle_tag].executed;
