-- ----------------------------------------------------------------------------
-- lane_pipeline.m
-- One merge lane's E read-modify-write, cycle by cycle
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Timing, hold rules and bounds
-- ----------------------------------------------------------------------------

const
  READ_EDGE      : 2;
  DISTANCE       : 5;
  WRITE_EDGE     : READ_EDGE + DISTANCE;
  HAZARD_WINDOW  : 5;
  BANK_HOLD      : 2;
  HOLD_RECHECK   : true;

  WAITS_PER_IDLE : 2;
  CREDIT_LIMIT   : 2;
  WAIT_LIMIT     : 6;

  SYMBOLS        : 4;
  WORDS          : 3;
  VERSIONS       : 16;

  NO_SYMBOL      : SYMBOLS;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  symbol_t    : 0..SYMBOLS-1;
  symbol_or_t : 0..SYMBOLS;
  word_index_t: 0..WORDS-1;
  position_t  : 0..1;
  bank_t      : 0..1;
  age_t       : 0..WRITE_EDGE;
  version_t   : 0..VERSIONS-1;
  choice_t    : 0..2*SYMBOLS;
  hold_t      : 0..BANK_HOLD-1;
  wait_t      : 0..WAIT_LIMIT;
  credit_t    : 0..CREDIT_LIMIT;
  access_t    : 0..3;

  -- merge abstracted as a version count, since one lane never reorders
  -- its writes, with values kept relative to the stored one
  word_t      : array[position_t] of version_t;

  request_t   : record
    valid  : boolean;
    write  : boolean;
    symbol : symbol_t;
  end;

  operation_t : record
    valid    : boolean;
    write    : boolean;
    symbol   : symbol_t;
    expected : version_t;
    word     : word_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  pending     : request_t;
  waited      : wait_t;
  hold        : hold_t;
  released    : boolean;
  pipe        : array[age_t] of operation_t;
  store       : array[word_index_t] of word_t;
  reference   : array[symbol_t] of version_t;

  sweep       : boolean;
  last_bank   : bank_t;
  credits     : credit_t;

-- ----------------------------------------------------------------------------
-- Address map
-- ----------------------------------------------------------------------------

-- Word 0 of bank 0 holds symbols 0 and 1, word 1 of bank 0 holds symbol 2,
-- word 0 of bank 1 holds symbol 3. Position 1 of the last two is unused.
function word_of(s: symbol_t): word_index_t;
begin
  if s = 2 then return 1; end;
  if s = 3 then return 2; end;
  return 0;
end;

function position_of(s: symbol_t): position_t;
begin
  if s = 1 then return 1; end;
  return 0;
end;

function bank_of(w: word_index_t): bank_t;
begin
  if w = 2 then return 1; end;
  return 0;
end;

function symbol_at(w: word_index_t; q: position_t): symbol_or_t;
begin
  if w = 0 then return q; end;
  if q = 1 then return NO_SYMBOL; end;
  if w = 1 then return 2; end;
  return 3;
end;

-- ----------------------------------------------------------------------------
-- Idle fields
-- ----------------------------------------------------------------------------

procedure empty_operation(var op: operation_t);
begin
  op.valid := false;
  undefine op.write;
  undefine op.symbol;
  undefine op.expected;
  undefine op.word;
end;

procedure empty_request(var r: request_t);
begin
  r.valid := false;
  undefine r.write;
  undefine r.symbol;
end;

-- ----------------------------------------------------------------------------
-- Hold rules
-- ----------------------------------------------------------------------------

-- A write launched k edges ago sits at age k-1 before the edge.
function write_at(a: age_t): boolean;
begin
  if pipe[a].valid then return pipe[a].write; end;
  return false;
end;

function bank_hit(): boolean;
begin
  if write_at(DISTANCE - 1) then
    return bank_of(word_of(pipe[DISTANCE - 1].symbol)) = bank_of(word_of(pending.symbol));
  end;
  return false;
end;

function hazard(): boolean;
begin
  for a := 0 to HAZARD_WINDOW - 1 do
    if write_at(a) then
      if pending.write then
        if word_of(pipe[a].symbol) = word_of(pending.symbol) then return true; end;
      else
        if pipe[a].symbol = pending.symbol then return true; end;
      end;
    end;
  end;
  return false;
end;

-- 0 nothing to launch or held, 1 launch, 2 bank rule fires
function decision(): 0..2;
begin
  if !pending.valid | hold > 0 then return 0; end;
  if !released & bank_hit() then return 2; end;
  if hazard() then return 0; end;
  return 1;
end;

-- ----------------------------------------------------------------------------
-- Versions
-- ----------------------------------------------------------------------------

function shift(v: version_t; d: version_t): version_t;
begin
  return (v + VERSIONS - d) % VERSIONS;
end;

-- Keep every value of a symbol relative to its stored value, so that the
-- state does not grow with the number of writes.
procedure normalize();
var d: version_t; w: word_index_t; q: position_t;
begin
  for s: symbol_t do
    w := word_of(s);
    q := position_of(s);
    d := store[w][q];
    if d != 0 then
      store[w][q] := 0;
      reference[s] := shift(reference[s], d);
      for a: age_t do
        if pipe[a].valid then
          if pipe[a].symbol = s then
            pipe[a].expected := shift(pipe[a].expected, d);
          end;
          if pipe[a].write & a >= READ_EDGE & word_of(pipe[a].symbol) = w then
            pipe[a].word[q] := shift(pipe[a].word[q], d);
          end;
        end;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  empty_request(pending);
  waited := 0;
  hold := 0;
  released := false;
  for a: age_t do empty_operation(pipe[a]); end;
  for w: word_index_t do
    for q: position_t do
      if symbol_at(w, q) = NO_SYMBOL then
        undefine store[w][q];
      else
        store[w][q] := 0;
      end;
    end;
  end;
  for s: symbol_t do reference[s] := 0; end;
  sweep := true;
  undefine last_bank;
  credits := 0;
end;

-- ----------------------------------------------------------------------------
-- Clock edge, with the crossbar's next request for this lane
-- ----------------------------------------------------------------------------

-- choice 0 offers nothing, 1 to 4 a read of symbol 0 to 3, 5 to 8 a write
ruleset choice: choice_t do
  rule "edge"
    choice = 0 | !pending.valid | decision() = 1
  ==>
  var
    act      : 0..2;
    held     : boolean;
    accesses : array[bank_t] of access_t;
    op       : operation_t;
    w        : word_index_t;
    q        : position_t;
    b        : bank_t;
  begin
    act := decision();
    held := hold > 0;

    -- hold bookkeeping
    if hold > 0 then
      hold := hold - 1;
      if hold = 0 & !HOLD_RECHECK then released := true; end;
    elsif act = 2 then
      hold := BANK_HOLD - 1;
      if BANK_HOLD = 1 & !HOLD_RECHECK then released := true; end;
    elsif pending.valid then
      released := false;
    end;

    -- pipeline advance
    for a := WRITE_EDGE to 1 by -1 do
      pipe[a] := pipe[a - 1];
    end;
    empty_operation(pipe[0]);
    for k: bank_t do accesses[k] := 0; end;

    -- E read, old data where the same edge writes
    if pipe[READ_EDGE].valid then
      op := pipe[READ_EDGE];
      w := word_of(op.symbol);
      accesses[bank_of(w)] := accesses[bank_of(w)] + 1;
      if op.write then
        pipe[READ_EDGE].word := store[w];
        assert store[w][position_of(op.symbol)] = op.expected "write merges into a stale E vector";
      else
        assert store[w][position_of(op.symbol)] = op.expected "read returns a stale E vector";
        empty_operation(pipe[READ_EDGE]);
      end;
    end;

    -- E write of the merged word
    if pipe[WRITE_EDGE].valid then
      op := pipe[WRITE_EDGE];
      assert op.write "read operation reached the write stage";
      w := word_of(op.symbol);
      accesses[bank_of(w)] := accesses[bank_of(w)] + 1;
      for k: position_t do
        if symbol_at(w, k) != NO_SYMBOL then
          assert store[w][k] = op.word[k] "E write overwrites a newer merge";
        end;
      end;
      q := position_of(op.symbol);
      op.word[q] := (op.word[q] + 1) % VERSIONS;
      store[w] := op.word;
      empty_operation(pipe[WRITE_EDGE]);
    end;

    -- single-port banks
    for k: bank_t do
      assert accesses[k] <= 1 "two accesses to one E bank in one cycle";
    end;

    -- lane register
    if act = 1 then
      pipe[0].valid := true;
      pipe[0].write := pending.write;
      pipe[0].symbol := pending.symbol;
      pipe[0].expected := reference[pending.symbol];
      if pending.write then
        reference[pending.symbol] := (reference[pending.symbol] + 1) % VERSIONS;
      end;
      empty_request(pending);
      released := false;
    end;

    -- throughput: while the stream alternates banks message by message and
    -- meets no hazard, each cycle without a request pays for at most
    -- WAITS_PER_IDLE bank waits
    if sweep then
      if act = 2 then
        assert credits > 0 "bank wait without an idle cycle to pay for it";
        credits := credits - 1;
      elsif act = 0 & !held & pending.valid then
        sweep := false;
        undefine last_bank;
        undefine credits;
      elsif act = 0 & !held & !isundefined(last_bank) then
        if credits + WAITS_PER_IDLE > CREDIT_LIMIT then
          credits := CREDIT_LIMIT;
        else
          credits := credits + WAITS_PER_IDLE;
        end;
      end;
    end;

    -- next request
    if pending.valid then
      assert waited < WAIT_LIMIT "request held too long";
      waited := waited + 1;
    elsif choice != 0 then
      pending.valid := true;
      pending.write := choice > SYMBOLS;
      if choice > SYMBOLS then
        pending.symbol := choice - SYMBOLS - 1;
      else
        pending.symbol := choice - 1;
      end;
      waited := 0;
      if sweep then
        b := bank_of(word_of(pending.symbol));
        if !isundefined(last_bank) then
          if last_bank = b then
            sweep := false;
            undefine last_bank;
            undefine credits;
          end;
        end;
        if sweep then last_bank := b; end;
      end;
    else
      waited := 0;
    end;

    normalize();
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "store matches launch order when the lane is empty"
  (forall a: age_t do !pipe[a].valid end)
  -> (forall s: symbol_t do store[word_of(s)][position_of(s)] = reference[s] end);
