-- ===========================================================================
-- lif_commands.m  Register commands, handshake and engine phases
-- ===========================================================================

const
  QUEUE_DEPTH : 2;

  -- Fault switch, 0 for the design as specified:
  --   1  a COMMIT runs while CORE_RESET is set
  --   2  the acknowledge ignores a request that fell during the access
  --   3  the read-data register is reset with the core
  --   4  a PUSH is passed to the engine while a commit runs
  --   5  a core reset leaves RESULT reading complete
  --   6  the held request fields are cleared by the register-port reset
  --   7  cfg_req goes to the core as it is and cfg_ack follows the core
  --   8  the port side ignores the core's open level, with no cut
  FAULT : 0;

type
  Count : 0..QUEUE_DEPTH;

  -- Each new request renames every older access to T_OLD, so an
  -- acknowledge or read data that is not T_CURRENT belongs to another access.
  -- T_CUT is the zero read data that the port side gives a cut access.
  Tag : enum { T_NONE, T_OLD, T_CURRENT, T_CUT };

  Kind : enum { K_PUSH, K_COMMIT, K_FLUSH, K_CLEAR, K_CLEAR_COMMIT };

  Message : enum { M_NONE, M_PUSH, M_COMMIT, M_FLUSH, M_CLEAR, M_CLEAR_COMMIT };

  Requester : enum { Q_IDLE, Q_WAIT_ACK, Q_WAIT_LOW };

  Unit : enum { U_IDLE, U_BUSY, U_SENT, U_ACK };

  Phase : enum { P_IDLE, P_PREPARE, P_FLIP, P_DRAIN, P_RETIRE, P_INIT };

  Result : enum { R_RUNNING, R_COMPLETE, R_ABORTED, R_REJECTED };

var
  -- requester outside the block
  requester    : Requester;
  cfg_req      : boolean;
  cfg_kind     : Kind;
  cfg_tag      : Tag;

  -- An access becomes early when a core reset comes while it is outstanding
  -- and the port side still sees the core open. It becomes closed when it
  -- meets the core in reset or initialization.
  cfg_early    : boolean;
  cfg_closed   : boolean;

  -- register-port logic (cfg_clk)
  cfg_rst      : boolean;
  forward      : boolean;
  forward_hit  : boolean;
  field_kind   : Kind;
  field_tag    : Tag;
  field_early  : boolean;
  open_sync    : boolean;
  ack_sync     : boolean;
  ack_sync_tag : Tag;
  cfg_ack      : boolean;
  cfg_ack_tag  : Tag;
  cfg_rdata    : Tag;

  -- register block in the core (clk)
  core_rst     : boolean;
  req_sync     : boolean;
  unit         : Unit;
  unit_kind    : Kind;
  unit_tag     : Tag;
  unit_early   : boolean;
  unit_fell    : boolean;
  ack          : boolean;
  ack_tag      : Tag;
  rdata        : Tag;

  -- register block to engine
  message      : Message;
  reply        : boolean;

  -- engine and status
  phase        : Phase;
  result       : Result;
  core_reset   : boolean;
  stage_error  : boolean;
  queue        : Count;
  staged       : Count;
  writes_left  : Count;

  -- checker state
  commit_cut   : boolean;
  resets_on    : boolean;

-- ---------------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------------

function needs_idle(k : Kind) : boolean;
begin
  return k = K_PUSH | k = K_COMMIT | k = K_FLUSH | k = K_CLEAR_COMMIT;
end;

function message_of(k : Kind) : Message;
begin
  switch k
    case K_PUSH:         return M_PUSH;
    case K_COMMIT:       return M_COMMIT;
    case K_FLUSH:        return M_FLUSH;
    case K_CLEAR:        return M_CLEAR;
    case K_CLEAR_COMMIT: return M_CLEAR_COMMIT;
  end;
  return M_NONE;
end;

function in_commit(p : Phase) : boolean;
begin
  return p = P_PREPARE | p = P_FLIP | p = P_DRAIN | p = P_RETIRE;
end;

-- ports_open, low in core reset and through the initialization sweep
function core_open() : boolean;
begin
  return phase != P_INIT;
end;

function watches_open() : boolean;
begin
  return FAULT != 7 & FAULT != 8;
end;

-- The forwarded request changes level only after the core has seen the
-- current level, because each level lasts at least one cfg_clk period
-- (five core cycles), unless a core reset has hidden that level.
function forward_may_change() : boolean;
begin
  return req_sync = forward | core_rst | forward_hit;
end;

function forward_should_rise() : boolean;
begin
  if FAULT = 7 then
    return !cfg_rst & cfg_req & !forward;
  end;
  return !cfg_rst & cfg_req & !forward & !cfg_ack & !ack_sync &
         (open_sync | !watches_open());
end;

-- A request in flight while this side sees the core closed is completed
-- here, so that it can never reach the core after its reset.
function cut() : boolean;
begin
  return watches_open() & !cfg_rst & forward & !open_sync & !cfg_ack;
end;

function forward_should_fall() : boolean;
begin
  if FAULT = 7 then
    return !cfg_rst & !cfg_req & forward;
  end;
  return false;
end;

function ack_should_rise() : boolean;
begin
  return !cfg_rst & (ack_sync | cut()) & !cfg_ack & (forward | FAULT = 7);
end;

function ack_should_fall() : boolean;
begin
  if FAULT = 7 then
    return !cfg_rst & cfg_ack & !ack_sync;
  end;
  return !cfg_rst & cfg_ack & !cfg_req;
end;

-- The 128-cycle initialization sweep outlasts the three synchronizers and
-- every reaction of the register-port logic, so these have settled when it
-- ends. The port side has then seen the core closed and cut any request
-- in flight, and the core has seen that request fall.
function cfg_side_settled() : boolean;
begin
  return req_sync = forward & ack_sync = ack & !open_sync &
         !forward_should_rise() & !forward_should_fall() &
         !ack_should_rise() & !ack_should_fall();
end;

procedure age(var t : Tag);
begin
  if !isundefined(t) & t = T_CURRENT then
    t := T_OLD;
  end;
end;

procedure age_tags();
begin
  age(field_tag);
  age(ack_sync_tag);
  age(cfg_ack_tag);
  age(cfg_rdata);
  age(unit_tag);
  age(ack_tag);
  age(rdata);
end;

procedure finish_access();
begin
  rdata := unit_tag;

  if unit_fell | !req_sync then
    -- request fell during the access: complete it silently
    unit := U_IDLE;
    undefine unit_kind;
    undefine unit_tag;
    unit_early := false;
    unit_fell := false;
  else
    ack := true;
    ack_tag := unit_tag;
    unit := U_ACK;
  end;
end;

procedure start_commit();
begin
  if core_reset & FAULT != 1 then
    result := R_ABORTED;
  elsif stage_error then
    result := R_REJECTED;
  else
    assert !unit_early "commit run by an access made before a core reset";
    result := R_RUNNING;
    phase := P_PREPARE;
    staged := queue;
    writes_left := queue;
    commit_cut := false;
  end;
end;

-- ---------------------------------------------------------------------------
-- Start
-- ---------------------------------------------------------------------------

startstate "power-up, both resets asserted"
begin
  requester := Q_IDLE;
  cfg_req := false;
  undefine cfg_kind;
  undefine cfg_tag;
  cfg_early := false;
  cfg_closed := false;

  cfg_rst := true;
  forward := false;
  forward_hit := false;
  undefine field_kind;
  undefine field_tag;
  field_early := false;
  open_sync := false;
  ack_sync := false;
  undefine ack_sync_tag;
  cfg_ack := false;
  undefine cfg_ack_tag;
  undefine cfg_rdata;

  core_rst := true;
  req_sync := false;
  unit := U_IDLE;
  undefine unit_kind;
  undefine unit_tag;
  unit_early := false;
  unit_fell := false;
  ack := false;
  undefine ack_tag;
  rdata := T_NONE;

  message := M_NONE;
  reply := false;

  phase := P_INIT;
  result := R_ABORTED;
  core_reset := true;
  stage_error := false;
  queue := 0;
  staged := 0;
  writes_left := 0;

  commit_cut := false;
  resets_on := true;
end;

-- ---------------------------------------------------------------------------
-- Requester
-- ---------------------------------------------------------------------------

-- The requester may lower cfg_req any time after it has seen cfg_ack.

ruleset k : Kind do
  rule "request raised"
    !cfg_rst & requester = Q_IDLE & !cfg_ack & (FAULT != 7 | !forward)
  ==>
  begin
    age_tags();
    cfg_req := true;
    cfg_kind := k;
    cfg_tag := T_CURRENT;
    cfg_early := false;
    cfg_closed := !core_open();
    requester := Q_WAIT_ACK;
  end;
end;

-- Read data 0 is allowed only for an access that met the core closed.
rule "acknowledge taken"
  !cfg_rst & requester = Q_WAIT_ACK & cfg_ack
==>
begin
  assert cfg_ack_tag = cfg_tag "acknowledge paired with another request";
  assert cfg_rdata = cfg_tag | (cfg_rdata = T_CUT & cfg_closed)
         "read data of another access returned";
  requester := Q_WAIT_LOW;
end;

rule "request lowered"
  !cfg_rst & requester = Q_WAIT_LOW & cfg_req
==>
begin
  cfg_req := false;
  undefine cfg_kind;
end;

rule "acknowledge low, next access may start"
  !cfg_rst & requester = Q_WAIT_LOW & !cfg_req & !cfg_ack
==>
begin
  requester := Q_IDLE;
  undefine cfg_tag;
  cfg_early := false;
  cfg_closed := false;
end;

-- ---------------------------------------------------------------------------
-- Register-port logic
-- ---------------------------------------------------------------------------

rule "request forwarded to the core"
  forward_should_rise() & forward_may_change()
==>
begin
  forward := true;
  forward_hit := false;
  field_kind := cfg_kind;
  field_tag := cfg_tag;
  field_early := cfg_early;
end;

rule "forwarded request dropped with cfg_req"
  forward_should_fall() & forward_may_change()
==>
begin
  forward := false;
  forward_hit := false;
end;

-- The forwarded request is dropped as soon as cfg_ack rises, so the core
-- never repeats an access that the requester has seen acknowledged.
rule "cfg_ack raised"
  ack_should_rise() & (FAULT = 7 | forward_may_change())
==>
begin
  if cut() then
    cfg_ack_tag := field_tag;
    cfg_rdata := T_CUT;
  else
    cfg_ack_tag := ack_sync_tag;
    cfg_rdata := rdata;
  end;
  cfg_ack := true;

  if FAULT != 7 then
    if ack_sync then
      assert ack_sync_tag = field_tag "core acknowledged another request";
    end;
    forward := false;
    forward_hit := false;
  end;
end;

rule "cfg_ack lowered"
  ack_should_fall()
==>
begin
  cfg_ack := false;
  undefine cfg_ack_tag;
  undefine cfg_rdata;
end;

rule "acknowledge synchronizer"
  !cfg_rst & ack_sync != ack
==>
begin
  ack_sync := ack;
  if ack then
    ack_sync_tag := ack_tag;
  else
    undefine ack_sync_tag;
  end;
end;

-- A request that this side sees with the core open is forwarded at its next
-- edge, because the last acknowledge has crossed back low by the time the
-- requester can raise it. A core reset takes two edges to cross, so this
-- side never sees the core close under a request that is still waiting.
rule "open-level synchronizer"
  !cfg_rst & open_sync != core_open() &
  !(open_sync & cfg_req & !forward & !cfg_ack)
==>
begin
  open_sync := core_open();
end;

-- ---------------------------------------------------------------------------
-- Core register block
-- ---------------------------------------------------------------------------

rule "request synchronizer"
  !core_rst & req_sync != forward
==>
begin
  req_sync := forward;
  if !forward then
    undefine field_kind;
    undefine field_tag;
    field_early := false;
    if (unit = U_BUSY | unit = U_SENT) & FAULT != 2 then
      unit_fell := true;
    end;
  end;
end;

rule "access started"
  !core_rst & phase != P_INIT & unit = U_IDLE & req_sync
==>
begin
  unit := U_BUSY;
  unit_kind := field_kind;
  unit_tag := field_tag;
  unit_early := field_early;
  unit_fell := false;
end;

rule "command passed to the engine"
  unit = U_BUSY & message = M_NONE &
  (!needs_idle(unit_kind) | phase = P_IDLE | FAULT = 4)
==>
begin
  message := message_of(unit_kind);
  unit := U_SENT;
end;

rule "engine reply taken"
  unit = U_SENT & reply
==>
begin
  reply := false;
  finish_access();
end;

rule "acknowledge dropped"
  unit = U_ACK & !req_sync
==>
begin
  ack := false;
  undefine ack_tag;
  unit := U_IDLE;
  undefine unit_kind;
  undefine unit_tag;
  unit_early := false;
  unit_fell := false;
end;

-- ---------------------------------------------------------------------------
-- Engine
-- ---------------------------------------------------------------------------

rule "engine takes a message"
  message != M_NONE & !reply
==>
begin
  if phase != P_IDLE & message != M_CLEAR then
    error "engine got a command it does not take outside idle";
  end;

  switch message
    case M_PUSH:
      if queue = QUEUE_DEPTH then
        stage_error := true;
      else
        queue := queue + 1;
      end;
    case M_FLUSH:
      queue := 0;
      stage_error := false;
    case M_CLEAR:
      assert !(core_reset & unit_early)
             "CORE_RESET cleared by an access made before the core reset";
      core_reset := false;
    case M_COMMIT:
      start_commit();
    case M_CLEAR_COMMIT:
      assert !(core_reset & unit_early)
             "CORE_RESET cleared by an access made before the core reset";
      core_reset := false;
      start_commit();
  end;

  message := M_NONE;
  reply := true;
end;

rule "prepare write"
  phase = P_PREPARE & writes_left > 0
==>
begin
  writes_left := writes_left - 1;
end;

rule "prepare writes issued"
  phase = P_PREPARE & writes_left = 0
==>
begin
  phase := P_FLIP;
end;

rule "flip"
  phase = P_FLIP
==>
begin
  phase := P_DRAIN;
end;

rule "old-epoch lookups drained"
  phase = P_DRAIN
==>
begin
  phase := P_RETIRE;
  writes_left := staged;
end;

rule "retire write"
  phase = P_RETIRE & writes_left > 0
==>
begin
  writes_left := writes_left - 1;
end;

rule "commit complete"
  phase = P_RETIRE & writes_left = 0
==>
begin
  phase := P_IDLE;
  result := R_COMPLETE;
  queue := 0;
  staged := 0;
end;

rule "initialization sweep done"
  !core_rst & phase = P_INIT & cfg_side_settled()
==>
begin
  phase := P_IDLE;
end;

-- ---------------------------------------------------------------------------
-- Resets
-- ---------------------------------------------------------------------------

rule "core reset asserted"
  resets_on & !core_rst
==>
begin
  core_rst := true;

  if in_commit(phase) then
    commit_cut := true;
  end;

  req_sync := false;
  forward_hit := true;
  unit := U_IDLE;
  undefine unit_kind;
  undefine unit_tag;
  unit_early := false;
  unit_fell := false;
  ack := false;
  undefine ack_tag;
  if FAULT = 3 then
    rdata := T_NONE;
  end;

  message := M_NONE;
  reply := false;

  phase := P_INIT;
  result := (FAULT = 5 ? R_COMPLETE : R_ABORTED);
  core_reset := true;
  stage_error := false;
  queue := 0;
  staged := 0;
  writes_left := 0;

  -- accesses outstanding at the reset
  if requester != Q_IDLE then
    cfg_closed := true;
    cfg_early := cfg_early | open_sync;
  end;
  if !isundefined(field_tag) then
    field_early := field_early | open_sync;
  end;
end;

rule "core reset released"
  core_rst
==>
begin
  core_rst := false;
end;

-- The register-port reset is held for at least two cfg_clk cycles by its
-- synchronizer, long enough for the core to see the request low and drop
-- its acknowledge. The held request fields are kept through it, because the
-- core can still take the cut request from its synchronizer meanwhile.

rule "register-port reset asserted"
  resets_on & !cfg_rst
==>
begin
  cfg_rst := true;

  requester := Q_IDLE;
  cfg_req := false;
  undefine cfg_kind;
  undefine cfg_tag;
  cfg_early := false;
  cfg_closed := false;

  forward := false;
  forward_hit := false;
  if FAULT = 6 then
    undefine field_kind;
    undefine field_tag;
    field_early := false;
  end;
  open_sync := false;
  ack_sync := false;
  undefine ack_sync_tag;
  cfg_ack := false;
  undefine cfg_ack_tag;
  undefine cfg_rdata;
end;

rule "register-port reset released"
  cfg_rst & !req_sync & !ack
==>
begin
  cfg_rst := false;
end;

rule "no more resets"
  resets_on
==>
begin
  resets_on := false;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "no commit runs with CORE_RESET or STAGE_ERROR set"
  in_commit(phase) -> (!core_reset & !stage_error);

invariant "a commit cut by a core reset never reads complete"
  commit_cut -> result != R_COMPLETE;

invariant "a running commit reads running"
  in_commit(phase) -> result = R_RUNNING;

invariant "no request reaches the core in register-port reset"
  cfg_rst -> (!forward & !cfg_ack);

invariant "no acknowledge in core reset"
  core_rst -> (!ack & unit = U_IDLE);

liveness "every access ends and the engine returns to idle once resets stop"
  resets_on | (requester = Q_IDLE & unit = U_IDLE & phase = P_IDLE &
               !cfg_rst & !core_rst & message = M_NONE & !reply);
