-- APB request and acknowledge handshake

-- Design switches. The make target edits one line to build each failing variant.
const
  SILENT_FINISH : true;
  REQUEST_IN_ADC_RESET : false;
  HOLD_HAS_RESET : false;
  STATUS_SYNCHRONIZED : true;
  RESPONSE_HAS_RESET : false;

  TAGS : 5;
  RESETS : 3;

type
  tag_t : 0..TAGS;
  budget_t : 0..RESETS;
  apb_state_t : enum { APB_IDLE, APB_WAIT };
  adc_state_t : enum { ADC_IDLE, ADC_BUSY, ADC_ACK };
  progress_t : enum { ISSUED, PERFORMED, REFUSED };

var
  -- apb_pclk domain
  apb_in_reset : boolean;
  apb_state : apb_state_t;
  access : boolean;
  apb_tag : tag_t;
  hold : tag_t;
  req : boolean;
  answer_error : boolean;
  answer_data : tag_t;
  ack_mid : boolean;
  ack_mid_tag : tag_t;
  ack_out : boolean;
  ack_out_tag : tag_t;
  status_mid : boolean;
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
  resp : tag_t;

  -- ghost state
  progress : array [tag_t] of progress_t;
  apb_resets_left : budget_t;
  adc_resets_left : budget_t;

-- Tag 0 stands for the reset value of the holding and response registers and is never issued.
function referenced(t : tag_t) : boolean;
begin
  if !isundefined(hold) & hold = t then return true; end;
  if access & apb_tag = t then return true; end;
  if adc_state != ADC_IDLE & captured = t then return true; end;
  if ack & ack_tag = t then return true; end;
  if ack_mid & ack_mid_tag = t then return true; end;
  if ack_out & ack_out_tag = t then return true; end;
  if !isundefined(resp) & resp = t then return true; end;
  if !isundefined(answer_data) & answer_data = t then return true; end;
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
    if !referenced(t) then undefine progress[t]; end;
  end;
end;

-- Hand a new access from the host to the slave
procedure open_access();
var t : tag_t;
begin
  t := free_tag();
  progress[t] := ISSUED;
  apb_tag := t;
  access := true;
end;

-- End the host's access with PREADY and check what it returns. Data 0 stands for zeros.
procedure end_access(error_seen : boolean; data : tag_t);
begin
  assert access "PREADY raised with no access in progress";
  if error_seen then
    assert data = 0 "PSLVERR raised with read data";
    if progress[apb_tag] = ISSUED then
      progress[apb_tag] := REFUSED;
    end;
  else
    assert data = apb_tag "access completed without PSLVERR but with a response that is not its own";
    assert progress[apb_tag] = PERFORMED "access completed before it was performed";
  end;

  -- Only a racing edge can return a stale response, so the synchronized design forgets it.
  if !STATUS_SYNCHRONIZED then
    answer_error := error_seen;
    answer_data := data;
  end;
  access := false;
  undefine apb_tag;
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

-- Clear the clk_adc domain. Without the synchronizer the slave's status falls at once.
procedure reset_adc_domain();
begin
  adc_resets_left := adc_resets_left - 1;
  adc_in_reset := true;
  if !STATUS_SYNCHRONIZED then
    adc_status := true;
  end;
  adc_state := ADC_IDLE;
  dropped := false;
  undefine captured;
  ack := false;
  undefine ack_tag;
  req_mid := false;
  req_out := false;

  -- The unsynchronized status comes with response registers that have a reset.
  if RESPONSE_HAS_RESET | !STATUS_SYNCHRONIZED then
    resp := 0;
  end;
end;

-- Slave transfer events as one flop sees them, with the status running or in reset
function start_seen(in_reset : boolean) : boolean;
begin
  return apb_state = APB_IDLE & access & !ack_out & !in_reset;
end;

function finish_seen(in_reset : boolean) : boolean;
begin
  return apb_state = APB_WAIT & ack_out & !in_reset;
end;

function leave_seen(in_reset : boolean) : boolean;
begin
  return apb_state = APB_WAIT & (ack_out | in_reset);
end;

function complete_seen(in_reset : boolean) : boolean;
begin
  return leave_seen(in_reset) | (apb_state = APB_IDLE & access & in_reset);
end;

startstate "both resets asserted"
begin
  apb_in_reset := true;
  apb_state := APB_IDLE;
  access := false;
  undefine apb_tag;
  undefine hold;
  req := false;
  if STATUS_SYNCHRONIZED then
    undefine answer_error;
    undefine answer_data;
  else
    answer_error := false;
    answer_data := 0;
  end;
  ack_mid := false;
  undefine ack_mid_tag;
  ack_out := false;
  undefine ack_out_tag;
  if STATUS_SYNCHRONIZED then
    status_mid := true;
  else
    undefine status_mid;
  end;
  adc_status := true;

  adc_in_reset := true;
  adc_state := ADC_IDLE;
  dropped := false;
  undefine captured;
  ack := false;
  undefine ack_tag;
  req_mid := false;
  req_out := false;
  if STATUS_SYNCHRONIZED & !RESPONSE_HAS_RESET then
    undefine resp;
  else
    resp := 0;
  end;

  undefine progress;
  apb_resets_left := RESETS;
  adc_resets_left := RESETS;
end;

-- APB side. The RTL's RELEASE state is folded into APB_IDLE, because a start also waits
-- for the synchronized acknowledge to fall.

rule "apb starts an access"
  !apb_in_reset & apb_state = APB_IDLE & !ack_out
  & (REQUEST_IN_ADC_RESET | !adc_status)
==>
begin
  if !access then
    open_access();
  end;
  hold := apb_tag;
  req := true;
  apb_state := APB_WAIT;
end;

-- Only an access that a racing edge left open in IDLE is seen here. A new access that
-- meets the status ends the same way and has no effect, so the model leaves it out.
rule "apb rejects an access"
  !apb_in_reset & apb_state = APB_IDLE & access & adc_status
==>
begin
  end_access(true, 0);
  tidy();
end;

rule "apb completes a waiting access"
  !apb_in_reset & apb_state = APB_WAIT & ack_out & !adc_status
==>
begin
  assert access "PREADY raised with no access in progress";
  assert ack_out_tag = apb_tag "access completed by the acknowledge of another access";
  req := false;
  apb_state := APB_IDLE;
  end_access(false, resp);
  tidy();
end;

-- The edge that answers PSLVERR also clocks the acknowledge synchronizer. Its first flop
-- then holds the wire, which rst_adc_n has cleared, so no older acknowledge stays behind it.
rule "apb ends a waiting access with PSLVERR"
  !apb_in_reset & apb_state = APB_WAIT & adc_status
==>
begin
  req := false;
  apb_state := APB_IDLE;
  end_access(true, 0);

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

  -- A leftover acknowledge while the clk_adc domain is in reset is waited out.
  if rising & apb_state = APB_IDLE & !adc_status then
    error "stale acknowledge reached an idle APB side";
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

-- The response registers are loaded with the access, before the acknowledge rises.
rule "clk_adc side performs the captured access"
  !adc_in_reset & adc_state = ADC_BUSY
==>
begin
  assert progress[captured] != PERFORMED "access performed twice";
  assert progress[captured] != REFUSED "access performed after it had ended with PSLVERR";
  progress[captured] := PERFORMED;

  if dropped then
    adc_state := ADC_IDLE;
    undefine captured;
    dropped := false;
    if req_out then
      adc_capture();
    end;
  else
    resp := captured;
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
  access := false;
  undefine apb_tag;
  req := false;
  if !STATUS_SYNCHRONIZED then
    answer_error := false;
    answer_data := 0;
  end;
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
  reset_adc_domain();
  tidy();
end;

-- Without the synchronizer the status falls at any point of the apb_pclk period. When it
-- falls just before an edge, each flop and gate latch that decodes it takes the old or the
-- new value on its own, and the response registers may be half cleared. The two state
-- flops are one choice here, because both of their mixed codes act as IDLE or RELEASE.
-- Rumur varies the last choice fastest, so the split between the state and request flops
-- (the bus hang) is tried first.
ruleset
  host_present : boolean;
  data_cleared : boolean;
  data_sees_reset : boolean;
  error_sees_reset : boolean;
  answer_sees_reset : boolean;
  hold_sees_reset : boolean;
  ready_sees_reset : boolean;
  req_sees_reset : boolean;
  state_sees_reset : boolean
do
rule "rst_adc_n asserted just before an apb_pclk edge"
  !STATUS_SYNCHRONIZED & !adc_in_reset & adc_resets_left > 0
  & !apb_in_reset & !adc_status
  & (host_present -> (apb_state = APB_IDLE & !access))
==>
var
  old_resp : tag_t;
  next_state : apb_state_t;
  next_req : boolean;
  ready : boolean;
  capture : boolean;
  load : boolean;
  next_error : boolean;
  next_data : tag_t;
begin
  old_resp := resp;
  reset_adc_domain();
  if host_present then
    open_access();
  end;

  -- Take each flop's input from its own view of the status
  next_state := apb_state;
  if start_seen(state_sees_reset) then
    next_state := APB_WAIT;
  elsif leave_seen(state_sees_reset) then
    next_state := APB_IDLE;
  end;
  next_req := req;
  if start_seen(req_sees_reset) then
    next_req := true;
  elsif leave_seen(req_sees_reset) then
    next_req := false;
  end;
  ready := complete_seen(ready_sees_reset);
  capture := start_seen(hold_sees_reset);
  load := complete_seen(answer_sees_reset);
  next_error := !finish_seen(error_sees_reset);
  next_data := 0;
  if finish_seen(data_sees_reset) & !data_cleared then
    next_data := old_resp;
  end;

  -- Clock the edge
  apb_state := next_state;
  req := next_req;
  if capture then
    hold := apb_tag;
  end;
  if load then
    answer_error := next_error;
    answer_data := next_data;
  end;
  if ready then
    end_access(answer_error, answer_data);
  end;
  tidy();
end;
end;

rule "rst_adc_n released"
  adc_in_reset & !ack_mid & !ack_out & adc_status
  & (apb_in_reset | (apb_state = APB_IDLE & !access))
==>
begin
  adc_in_reset := false;
end;

-- Status without the synchronizer: a reset synchronizer that releases two apb_pclk edges
-- later. A waiting access samples the asserted status at the releasing edge, so no access
-- can still be waiting then.
rule "clk_adc reset status released in the apb_pclk domain"
  !STATUS_SYNCHRONIZED & !adc_in_reset & adc_status
  & (apb_in_reset | (apb_state = APB_IDLE & !access))
==>
begin
  adc_status := false;
end;

-- Status synchronizer in the apb_pclk domain, without reset, so apb_presetn leaves it running.
-- Its flops are clocked independently like the others, so the slave sees the reset and its end
-- after any number of edges, 2 or 3 among them.
rule "status synchronizer first flop"
  STATUS_SYNCHRONIZED & status_mid != adc_in_reset
==>
begin
  status_mid := adc_in_reset;
end;

rule "status synchronizer second flop"
  STATUS_SYNCHRONIZED & adc_status != status_mid
  & (status_mid | (apb_state = APB_IDLE & !access))
==>
begin
  adc_status := status_mid;
end;

-- Properties

invariant "acknowledge only for a captured access"
  ack -> adc_state = ADC_ACK;

invariant "request held while the APB side waits"
  apb_state = APB_WAIT -> req;

-- IDLE never lowers the request. The clk_adc side answers it once out of reset, and no access
-- can start while that acknowledge is high, so every later access waits for PREADY until
-- apb_presetn. An access that starts before the acknowledge arrives is completed by it.
invariant "request left high by an idle APB side, so the bus can hang"
  !apb_in_reset & apb_state = APB_IDLE -> !req;

cover "access dropped while it waits behind the copy"
  adc_state = ADC_BUSY & dropped;

cover "next request waits behind a dropped access"
  adc_state = ADC_BUSY & dropped & req_out;

cover "access waits while the clk_adc domain is in reset"
  apb_state = APB_WAIT & adc_status;

cover "leftover acknowledge reaches the idle APB side"
  apb_state = APB_IDLE & ack_out & adc_status;

cover "access waits in rst_adc_n before the slave sees the status"
  apb_state = APB_WAIT & adc_in_reset & !adc_status & !ack_out;

cover "access can complete after rst_adc_n, before the slave sees the status"
  apb_state = APB_WAIT & ack_out & adc_in_reset & !adc_status;

liveness "handshake returns to rest"
  !apb_in_reset & !adc_in_reset & !adc_status
  & apb_state = APB_IDLE & !access & adc_state = ADC_IDLE
  & !req & !req_mid & !req_out & !ack & !ack_mid & !ack_out;
