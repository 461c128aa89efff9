-- -----------------------------------------------------------------------------
-- iob_tracker_pipe.m
-- Cycle model of the tracker allocate and issue stage
-- -----------------------------------------------------------------------------

-- -----------------------------------------------------------------------------
-- Sizes and switches
-- -----------------------------------------------------------------------------

const
  ENTRIES        : 3;
  LINES          : 2;
  REQUESTS       : 5;
  RETIRE_MASKING : true;

  -- False gives the release 1.1 REQ and TXDAT picks, lowest index first with
  -- every waiting entry still ahead of the new request
  OLDEST_FIRST   : true;

-- -----------------------------------------------------------------------------
-- Types
-- -----------------------------------------------------------------------------

type
  entry_t  : 0..ENTRIES-1;
  line_t   : 0..LINES-1;
  count_t  : 0..REQUESTS;
  kind_t   : enum { READ, WRITE };
  state_t  : enum { FREE, WAIT, SENT, ACCEPTED };
  rsp_t    : enum { NO_RSP, DBID_RESP, COMP_DBID_RESP, COMP };
  row_t    : array [entry_t] of boolean;

  entry_rec : record
    state  : state_t;
    kind   : kind_t;
    line   : line_t;
    comp   : boolean;
    sent   : boolean;
    hazard : row_t;
    older  : row_t;
    age    : row_t;
  end;

  fabric_rec : record
    dbid : boolean;
    comp : boolean;
    data : boolean;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

-- The table holds what the flip-flops hold at a clock edge, and its age row
-- is the one the picks read. The fabric record says which responses the home
-- still owes an entry. The age matrix here is a ghost (age[a][b] means a is
-- older than b) kept as program order for the invariants.
var
  table     : array [entry_t] of entry_rec;
  fabric    : array [entry_t] of fabric_rec;
  age       : array [entry_t] of row_t;
  allocated : count_t;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function live(e : entry_t) : boolean;
begin
  return table[e].state != FREE;
end;

function write_at(e : entry_t) : boolean;
begin
  return live(e) & table[e].kind = WRITE;
end;

function clear_row(row : row_t) : boolean;
begin
  return forall j : entry_t do !row[j] end;
end;

-- Older posted writes all completed, from the registered Comp bits
function older_complete(row : row_t) : boolean;
begin
  return forall j : entry_t do row[j] -> (write_at(j) & table[j].comp) end;
end;

function rsp_fits(e : entry_t; rsp : rsp_t) : boolean;
begin
  switch rsp
    case NO_RSP:
      return true;
    case DBID_RESP:
      return fabric[e].dbid;
    case COMP_DBID_RESP:
      return fabric[e].dbid & fabric[e].comp;
    case COMP:
      return fabric[e].comp;
  endswitch;
end;

function idle() : boolean;
begin
  return allocated = REQUESTS & forall e : entry_t do !live(e) end;
end;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------

startstate "reset"
begin
  for e : entry_t do
    undefine table[e];
    table[e].state := FREE;
    fabric[e].dbid := false;
    fabric[e].comp := false;
    fabric[e].data := false;
    for j : entry_t do
      age[e][j] := false;
    end;
  end;
  allocated := 0;
end;

-- -----------------------------------------------------------------------------
-- One clock cycle
-- -----------------------------------------------------------------------------

-- Each firing is one rising edge of clk_core. The parameters are what the
-- registered inputs hold in the cycle: a request at the FIFO head, one RXRSP
-- flit, one RXDAT flit and whether a REQ credit is free. REQ and TXDAT take
-- the oldest ready entry by the age rows, and allocation the lowest free one.
-- The new request is younger than every live entry, so it issues at once only
-- when no waiting entry is ready.
ruleset
  valid : boolean; kind : kind_t; line : line_t;
  rsp : rsp_t; rsp_entry : entry_t;
  dat_valid : boolean; dat_entry : entry_t;
  credit : boolean
do
  rule "cycle"
    (valid -> allocated < REQUESTS) &
    (!valid -> (kind = READ & line = 0)) &
    (rsp = NO_RSP -> rsp_entry = 0) &
    rsp_fits(rsp_entry, rsp) &
    (dat_valid -> fabric[dat_entry].data) &
    (!dat_valid -> dat_entry = 0)
  ==>
  var retiring  : row_t;
  var match     : row_t;
  var writes    : row_t;
  var ready     : array [0..ENTRIES] of boolean;
  var data_ok   : array [entry_t] of boolean;
  var passed    : boolean;
  var take      : boolean;
  var new_issue : boolean;
  var comp_in   : row_t;
  var dbid_in   : row_t;
  var req_pick  : 0..ENTRIES+1;
  var data_pick : 0..ENTRIES;
  var slot      : entry_t;
  begin

    -- Response decode
    for e : entry_t do
      comp_in[e] := false;
      dbid_in[e] := false;
    end;
    if rsp != NO_RSP then
      alias x : table[rsp_entry] do
        assert x.state = SENT | x.state = ACCEPTED "RXRSP for an entry that has not issued";
        assert x.kind = WRITE "RXRSP Comp for a read";
        if rsp = DBID_RESP | rsp = COMP_DBID_RESP then
          assert x.state = SENT "second DBIDResp";
          dbid_in[rsp_entry] := true;
          fabric[rsp_entry].dbid := false;
        endif;
        if rsp = COMP | rsp = COMP_DBID_RESP then
          assert !x.comp "second Comp";
          comp_in[rsp_entry] := true;
          fabric[rsp_entry].comp := false;
        endif;
      end;
    endif;
    if dat_valid then
      assert table[dat_entry].state = SENT & table[dat_entry].kind = READ "CompData for an entry not waiting";
      fabric[dat_entry].data := false;
    endif;

    -- TXDAT arbitration
    for e : entry_t do
      data_ok[e] := table[e].state = ACCEPTED & !table[e].sent & older_complete(table[e].older);
    end;
    data_pick := ENTRIES;
    for e : entry_t do
      if data_ok[e] & data_pick = ENTRIES then
        passed := false;
        if OLDEST_FIRST then
          passed := exists j : entry_t do data_ok[j] & table[e].age[j] end;
        endif;
        if !passed then
          data_pick := e;
        endif;
      endif;
    end;

    -- Retirements in this cycle
    for e : entry_t do
      retiring[e] := false;
      if live(e) then
        if table[e].kind = READ then
          retiring[e] := dat_valid & dat_entry = e;
        else
          retiring[e] := table[e].state = ACCEPTED &
                         (table[e].comp | comp_in[e]) &
                         (table[e].sent | data_pick = e);
        endif;
      endif;
    end;

    -- Hazard match of the new request against every live entry
    for j : entry_t do
      writes[j] := write_at(j);
      match[j] := writes[j] & table[j].line = line;
    end;

    -- Allocation may take an entry that retires in this cycle
    take := false;
    slot := 0;
    for e : entry_t do
      if valid & !take & (!live(e) | retiring[e]) then
        take := true;
        slot := e;
      endif;
    end;

    -- REQ arbitration
    for e : entry_t do
      ready[e] := table[e].state = WAIT & clear_row(table[e].hazard) &
                  (table[e].kind = READ -> older_complete(table[e].older));
    end;
    ready[ENTRIES] := take & clear_row(match) &
                      (kind = READ -> older_complete(writes));
    req_pick := ENTRIES + 1;
    if credit then
      for i : 0..ENTRIES do
        if ready[i] & req_pick = ENTRIES + 1 then
          passed := false;
          if OLDEST_FIRST & i < ENTRIES then
            passed := exists j : entry_t do ready[j] & table[i].age[j] end;
          endif;
          if !passed then
            req_pick := i;
          endif;
        endif;
      end;
    endif;
    new_issue := req_pick = ENTRIES;

    -- Order at issue
    if req_pick < ENTRIES then
      assert forall j : entry_t do
        (age[j][req_pick] & write_at(j)) ->
          (table[j].line != table[req_pick].line &
           (table[req_pick].kind = READ -> table[j].comp))
      end "request issued ahead of an older write";
    endif;
    if new_issue then
      assert forall j : entry_t do
        write_at(j) -> (table[j].line != line & (kind = READ -> table[j].comp))
      end "new request issued ahead of an older write";
    endif;
    if data_pick < ENTRIES then
      assert forall j : entry_t do
        (age[j][data_pick] & write_at(j)) -> table[j].comp
      end "write data sent ahead of an older write's Comp";
    endif;

    -- Age order of the picks
    if req_pick < ENTRIES then
      assert forall j : entry_t do
        !(ready[j] & age[j][req_pick])
      end "ready request passed by a younger one for REQ";
    endif;
    if new_issue then
      assert forall j : entry_t do
        !ready[j]
      end "new request issued ahead of a ready older one";
    endif;
    if credit then
      assert (exists i : 0..ENTRIES do ready[i] end) -> req_pick <= ENTRIES
        "REQ credit left unused with a request ready";
    endif;
    if data_pick < ENTRIES then
      assert forall j : entry_t do
        !(data_ok[j] & age[j][data_pick])
      end "write data passed by a younger write";
    endif;
    assert (exists e : entry_t do data_ok[e] end) -> data_pick < ENTRIES
      "TXDAT idle with a write ready";

    -- Table updates from responses and data
    for e : entry_t do
      if dbid_in[e] then
        table[e].state := ACCEPTED;
        table[e].sent := false;
      endif;
      if comp_in[e] then
        table[e].comp := true;
      endif;
      if data_pick = e then
        table[e].sent := true;
      endif;
    end;

    -- Issue of a waiting entry
    if req_pick < ENTRIES then
      table[req_pick].state := SENT;
      if table[req_pick].kind = WRITE then
        table[req_pick].comp := false;
        fabric[req_pick].dbid := true;
        fabric[req_pick].comp := true;
      else
        fabric[req_pick].data := true;
      endif;
    endif;

    -- Retire and clear the columns
    -- A retiring write's column is cleared in the same edge that may load a
    -- new row, so the new row takes the cleared value and does not wait on an
    -- entry that is about to be reused.
    for e : entry_t do
      if retiring[e] then
        assert !fabric[e].dbid & !fabric[e].comp & !fabric[e].data "entry freed with a response owed";
        undefine table[e];
        table[e].state := FREE;
        for j : entry_t do
          if live(j) then
            table[j].hazard[e] := false;
            table[j].older[e] := false;
            table[j].age[e] := false;
          endif;
          age[e][j] := false;
          age[j][e] := false;
        end;
      endif;
    end;

    -- Allocate
    if take then
      assert !live(slot) "entry allocated twice";
      alias x : table[slot] do
        x.kind := kind;
        x.line := line;
        if kind = WRITE then
          x.comp := false;
        endif;
        for j : entry_t do
          if RETIRE_MASKING then
            x.hazard[j] := match[j] & !retiring[j];
            x.older[j] := writes[j] & !retiring[j];
          else
            x.hazard[j] := match[j];
            x.older[j] := writes[j];
          endif;
          x.age[j] := live(j);
          age[j][slot] := live(j);
        end;
        if new_issue then
          x.state := SENT;
          if kind = WRITE then
            x.comp := false;
            fabric[slot].dbid := true;
            fabric[slot].comp := true;
          else
            fabric[slot].data := true;
          endif;
        else
          x.state := WAIT;
        endif;
      end;
      allocated := allocated + 1;
    endif;

  end;
end;

-- -----------------------------------------------------------------------------
-- End of traffic
-- -----------------------------------------------------------------------------

rule "idle"
  idle()
==>
begin
end;

-- -----------------------------------------------------------------------------
-- Tables against program order
-- -----------------------------------------------------------------------------

invariant "a same-line request sees every older live write"
  forall e : entry_t do forall j : entry_t do
    (live(e) & table[e].state = WAIT & age[j][e] & write_at(j) & table[j].line = table[e].line)
      -> table[e].hazard[j]
  end end;

invariant "older-write mask matches program order"
  forall e : entry_t do forall j : entry_t do
    live(e) -> (table[e].older[j] = (age[j][e] & write_at(j)))
  end end;

invariant "age row matches program order"
  forall e : entry_t do forall j : entry_t do
    live(e) -> (table[e].age[j] = age[j][e])
  end end;

invariant "no mask bit names a free entry"
  forall e : entry_t do forall j : entry_t do
    live(e) -> ((table[e].hazard[j] | table[e].older[j] | table[e].age[j]) -> live(j))
  end end;

invariant "a free entry owes no response"
  forall e : entry_t do
    !live(e) -> (!fabric[e].dbid & !fabric[e].comp & !fabric[e].data)
  end;

invariant "age is a strict order"
  forall a : entry_t do forall b : entry_t do
    !(age[a][b] & age[b][a]) & (age[a][b] -> (live(a) & live(b)))
  end end;

liveness "every request completes"
  idle();
