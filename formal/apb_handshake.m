-- APB request and acknowledge handshake

-- Design switches. The make target edits one line to build each failing variant.
const
  SILENT_FINISH : true;
  REQUEST_IN_ADC_RESET : false;
  HOLD_HAS_RESET : false;

  TAGS : 5;
  RESETS : 3;

type
  tag_t : 0..TAGS;
  budget_t : 0..RESETS;
  apb_state_t : enum { APB_IDLE, APB_WAIT };
  adc_state_t : enum { ADC_IDLE, ADC_BUSY, ADC_ACK };

var
  -- apb_pclk domain
  apb_in_reset : boolean;
  apb_state : apb_state_t;
  apb_tag : tag_t;
  hold : tag_t;
  req : boolean;
  ack_mid : boolean;
  ack_mid_tag : tag_t;
  ack_out : boolean;
  ack_out_tag : tag_t;
  adc_status : boolean;

  -- clk_adc domain
  adc_in_reset : boolean;
  adc_state : adc_state_t;
  dropped : boolean;
  captured : tag_t;
  ack : boolean;
  ack_tag : tag_t;
  req_mid : boolean;
  req_out : boolean;

  -- ghost state
  performed : array [tag_t] of boolean;
  apb_resets_left : budget_t;
  adc_resets_left : budget_t;

-- Tag 0 stands for the reset value of the holding registers and is never issued.
function referenced(t : tag_t) : boolean;
begin
  if !isundefined(hold) & hold = t then return true; end;
  if apb_state = APB_WAIT & apb_tag = t then return true; end;
  if adc_state != ADC_IDLE & captured = t then return true; end;
  if ack & ack_tag = t then return true; end;
  if ack_mid & ack_mid_tag = t then return true; end;
  if ack_out & ack_out_tag = t then return true; end;
  return false;
end;

function free_tag() : tag_t;
begin
  for t := 1 to TAGS do
    if !referenced(t) then return t; end;
  end;
  error "no free access tag, raise TAGS";
  return 0;
end;

-- Forget ghost state of tags that nothing refers to
procedure tidy();
begin
  for t : tag_t do
    if !referenced(t) then undefine performed[t]; end;
  end;
end;

-- Capture the holding registers at first sight of the request
procedure adc_capture();
begin
  assert !isundefined(hold) "request seen before any access was issued";
  assert hold != 0 "holding registers captured after their reset";
  captured := hold;
  dropped := false;
  adc_state := ADC_BUSY;
end;

startstate "both resets asserted"
begin
  apb_in_reset := true;
  apb_state := APB_IDLE;
  undefine apb_tag;
  undefine hold;
  req := false;
  ack_mid := false;
  undefine ack_mid_tag;
  ack_out := false;
  undefine ack_out_tag;
  adc_status := true;

  adc_in_reset := true;
  adc_state := ADC_IDLE;
  dropped := false;
  undefine captured;
  ack := false;
  undefine ack_tag;
  req_mid := false;
  req_out := false;

  undefine performed;
  apb_resets_left := RESETS;
  adc_resets_left := RESETS;
end;

-- APB side

rule "apb issues an access"
  !apb_in_reset & apb_state = APB_IDLE & !ack_out
  & (REQUEST_IN_ADC_RESET | !adc_status)
==>
var t : tag_t;
begin
  t := free_tag();
  performed[t] := false;
  hold := t;
  apb_tag := t;
  req := true;
  apb_state := APB_WAIT;
end;

-- The edge that answers PSLVERR also clocks the acknowledge synchronizer. Its first flop
-- then holds the wire, which rst_adc_n has cleared, so no older acknowledge stays behind it.
rule "apb ends a waiting access with PSLVERR"
  !apb_in_reset & apb_state = APB_WAIT & adc_status
==>
begin
  req := false;
  apb_state := APB_IDLE;
  undefine apb_tag;

  ack_out := ack_mid;
  if ack_mid then
    ack_out_tag := ack_mid_tag;
  else
    undefine ack_out_tag;
  end;
  ack_mid := ack;
  if ack then
    ack_mid_tag := ack_tag;
  else
    undefine ack_mid_tag;
  end;
  tidy();
end;

-- Acknowledge synchronizer in the apb_pclk domain

rule "ack synchronizer first flop"
  !apb_in_reset
  & (ack_mid != ack | (ack & ack_mid & ack_mid_tag != ack_tag))
==>
begin
  ack_mid := ack;
  if ack then
    ack_mid_tag := ack_tag;
  else
    undefine ack_mid_tag;
  end;
  tidy();
end;

rule "ack synchronizer second flop"
  !apb_in_reset
  & (ack_out != ack_mid | (ack_out & ack_mid & ack_out_tag != ack_mid_tag))
==>
var rising : boolean;
begin
  rising := ack_mid & !ack_out;
  ack_out := ack_mid;
  if ack_mid then
    ack_out_tag := ack_mid_tag;
  else
    undefine ack_out_tag;
  end;

  -- Deliver the edge to the APB state machine
  if rising then
    switch apb_state
    case APB_WAIT:
      assert ack_out_tag = apb_tag "access completed by the acknowledge of another access";
      assert performed[apb_tag] "access completed before it was performed";
      req := false;
      apb_state := APB_IDLE;
      undefine apb_tag;
    case APB_IDLE:
      -- A leftover acknowledge while the clk_adc domain is in reset is waited out.
      if !adc_status then
        error "stale acknowledge reached an idle APB side";
      end;
    end;
  end;
  tidy();
end;

-- Request synchronizer and the clk_adc side

rule "req synchronizer first flop"
  !adc_in_reset & req_mid != req
==>
begin
  req_mid := req;
end;

rule "req synchronizer second flop"
  !adc_in_reset & req_out != req_mid
==>
begin
  req_out := req_mid;

  -- Deliver the edge to the clk_adc state machine
  switch adc_state
  case ADC_IDLE:
    if req_out then
      adc_capture();
    else
      error "request fell while the clk_adc side was idle";
    end;
  case ADC_BUSY:
    if !req_out & SILENT_FINISH then
      dropped := true;
    elsif req_out & !dropped & SILENT_FINISH then
      error "request rose twice for one access";
    end;
  case ADC_ACK:
    if req_out then
      error "request rose while the acknowledge was high";
    end;
  end;
  tidy();
end;

rule "clk_adc side performs the captured access"
  !adc_in_reset & adc_state = ADC_BUSY
==>
begin
  assert !performed[captured] "access performed twice";
  performed[captured] := true;

  if dropped then
    adc_state := ADC_IDLE;
    undefine captured;
    dropped := false;
    if req_out then
      adc_capture();
    end;
  else
    ack := true;
    ack_tag := captured;
    adc_state := ADC_ACK;
  end;
  tidy();
end;

rule "clk_adc side drops the acknowledge"
  !adc_in_reset & adc_state = ADC_ACK & !req_out
==>
begin
  ack := false;
  undefine ack_tag;
  adc_state := ADC_IDLE;
  undefine captured;
  tidy();
end;

-- Resets. A release waits until the other domain has seen every level that the reset forced,
-- which is what the minimum assertion length of four apb_pclk cycles guarantees.

rule "apb_presetn asserted"
  !apb_in_reset & apb_resets_left > 0
==>
begin
  apb_resets_left := apb_resets_left - 1;
  apb_in_reset := true;
  apb_state := APB_IDLE;
  undefine apb_tag;
  req := false;
  ack_mid := false;
  undefine ack_mid_tag;
  ack_out := false;
  undefine ack_out_tag;
  if HOLD_HAS_RESET then
    hold := 0;
  end;
  tidy();
end;

rule "apb_presetn released"
  apb_in_reset & !req_mid & !req_out & !ack
==>
begin
  apb_in_reset := false;
end;

rule "rst_adc_n asserted"
  !adc_in_reset & adc_resets_left > 0
==>
begin
  adc_resets_left := adc_resets_left - 1;
  adc_in_reset := true;
  adc_status := true;
  adc_state := ADC_IDLE;
  dropped := false;
  undefine captured;
  ack := false;
  undefine ack_tag;
  req_mid := false;
  req_out := false;
  tidy();
end;

rule "rst_adc_n released"
  adc_in_reset & !ack_mid & !ack_out
  & (apb_in_reset | apb_state = APB_IDLE)
==>
begin
  adc_in_reset := false;
end;

-- The status synchronizer releases two apb_pclk edges later. A waiting access samples the
-- asserted status at the releasing edge, so no access can still be waiting then.
rule "clk_adc reset status released in the apb_pclk domain"
  !adc_in_reset & adc_status & (apb_in_reset | apb_state = APB_IDLE)
==>
begin
  adc_status := false;
end;

-- Properties

invariant "acknowledge only for a captured access"
  ack -> adc_state = ADC_ACK;

invariant "request held while the APB side waits"
  apb_state = APB_WAIT -> req;

cover "access dropped while it waits behind the copy"
  adc_state = ADC_BUSY & dropped;

cover "next request waits behind a dropped access"
  adc_state = ADC_BUSY & dropped & req_out;

cover "access waits while the clk_adc domain is in reset"
  apb_state = APB_WAIT & adc_status;

cover "leftover acknowledge reaches the idle APB side"
  apb_state = APB_IDLE & ack_out & adc_status;

liveness "handshake returns to rest"
  !apb_in_reset & !adc_in_reset & !adc_status
  & apb_state = APB_IDLE & adc_state = ADC_IDLE
  & !req & !req_mid & !req_out & !ack & !ack_mid & !ack_out;
