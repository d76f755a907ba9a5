-- CONSTANTS

const
  TAG_COUNT: 4;
  CLASS_COUNT: 2;
  QUEUE_DEPTH: 3;
  HEAD_ENTRIES: 2;                     -- one word in flops at the centre
  MACRO_WORDS: 1;
  WAIT_BOUND: 2;                       -- cycles in a row a list with room may go without a grant

-- TYPES

type
  Tag: scalarset(TAG_COUNT);
  Class: 0..CLASS_COUNT-1;
  EntryCount: 0..QUEUE_DEPTH;
  OwedCount: 0..TAG_COUNT;
  HeadCount: 0..HEAD_ENTRIES;
  MacroCount: 0..MACRO_WORDS;
  PickIndex: 0..QUEUE_DEPTH;           -- QUEUE_DEPTH means no pick

  Phase: enum { Idle, Sent, WaitGrant, Granted, Resent, Accepted };

  Requester: record
    phase: Phase;
    class: Class;
    listed: boolean;                   -- ghost, in a retry list
    ahead: OwedCount;                  -- ghost, listed tags of its class refused earlier
  end;

  Slot: record
    valid: boolean;
    tag: Tag;
  end;

  Offer: record
    valid: boolean;
    tag: Tag;
    class: Class;
  end;

  PortRegister: record
    valid: boolean;
    tag: Tag;
    class: Class;
    token: boolean;
  end;

  ResponseRegister: record
    valid: boolean;
    retry: boolean;
    tag: Tag;
  end;

  GrantRegister: record
    valid: boolean;
    tag: Tag;
    class: Class;
  end;

  SlotFreeRegister: record
    valid: boolean;
    class: Class;
  end;

  Word: array [0..1] of Tag;

  WordSlot: record
    valid: boolean;
    half: Word;
  end;

  RetryList: record
    head_count: HeadCount;
    head: array [0..HEAD_ENTRIES-1] of Tag;
    pair: Slot;                        -- first half of the next word
    write: WordSlot;                   -- register stage toward the macro
    macro_count: MacroCount;
    macro: array [0..MACRO_WORDS-1] of Word;
    read: WordSlot;                    -- word read from the macro, lands in the head next
  end;

-- STATE

var
  requester: array [Tag] of Requester;

  port: PortRegister;                  -- T0 to T1
  response: ResponseRegister;          -- mesh_rsp at T2
  grant: GrantRegister;                -- mesh_gnt0
  allocate: Slot;                      -- T2, index taken from the free vector

  reserved: array [Class] of EntryCount;
  occ: array [Class] of EntryCount;
  held: array [Class] of EntryCount;
  owed: array [Class] of OwedCount;
  free_count: EntryCount;
  granted: array [Tag] of boolean;
  granted_class: array [Tag] of Class; -- ghost

  retry_list: array [Class] of RetryList;

  physical_free: EntryCount;
  candidate_count: EntryCount;
  candidate: array [0..QUEUE_DEPTH-1] of Tag;
  command: Slot;                       -- P3 and the sequencer port register
  slot_free: SlotFreeRegister;         -- slot-free event on its way to the centre
  pick_allowed: boolean;

  wait_cycles: 0..WAIT_BOUND;          -- ghost

-- FUNCTIONS

procedure ClearRequester(var r: Requester);
begin
  r.phase := Idle;
  undefine r.class;
  undefine r.listed;
  undefine r.ahead;
end;

procedure ClearSlot(var s: Slot);
begin
  s.valid := false;
  undefine s.tag;
end;

procedure SetSlot(var s: Slot; tag: Tag);
begin
  s.valid := true;
  s.tag := tag;
end;

procedure ClearWord(var w: WordSlot);
begin
  w.valid := false;
  undefine w.half;
end;

procedure AppendHead(var l: RetryList; tag: Tag);
begin
  l.head[l.head_count] := tag;
  l.head_count := l.head_count + 1;
end;

procedure PopHead(var l: RetryList);
begin
  for i: 0..HEAD_ENTRIES-2 do
    if i + 1 < l.head_count then
      l.head[i] := l.head[i + 1];
    end;
  end;
  l.head_count := l.head_count - 1;
  undefine l.head[l.head_count];
end;

function EmptyBehindHead(l: RetryList): boolean;
begin
  return !l.pair.valid & !l.write.valid & l.macro_count = 0 & !l.read.valid;
end;

function Eligible(c: Class): boolean;
begin
  return retry_list[c].head_count > 0 & occ[c] < reserved[c] & free_count > 0
         & !granted[retry_list[c].head[0]];
end;

function ListedAhead(c: Class): OwedCount;
var
  count: OwedCount;
begin
  count := 0;
  for t: Tag do
    if requester[t].phase != Idle then
      if requester[t].listed & requester[t].class = c then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- START

startstate "reset released"
begin
  for t: Tag do
    ClearRequester(requester[t]);
    granted[t] := false;
    undefine granted_class[t];
  end;

  port.valid := false;
  undefine port.tag;
  undefine port.class;
  undefine port.token;
  response.valid := false;
  undefine response.retry;
  undefine response.tag;
  grant.valid := false;
  undefine grant.tag;
  undefine grant.class;
  ClearSlot(allocate);

  for c: Class do
    reserved[c] := 1;
    occ[c] := 0;
    held[c] := 0;
    owed[c] := 0;
    retry_list[c].head_count := 0;
    undefine retry_list[c].head;
    ClearSlot(retry_list[c].pair);
    ClearWord(retry_list[c].write);
    retry_list[c].macro_count := 0;
    undefine retry_list[c].macro;
    ClearWord(retry_list[c].read);
  end;
  free_count := QUEUE_DEPTH;

  physical_free := QUEUE_DEPTH;
  candidate_count := 0;
  undefine candidate;
  ClearSlot(command);
  slot_free.valid := false;
  undefine slot_free.class;
  pick_allowed := true;

  wait_cycles := 0;
end;

-- ONE CK_MC CYCLE

procedure Cycle(offer: Offer; pick: PickIndex; take: boolean; choice: Class);
var
  grant_made: boolean;
  granted_tag: Tag;
  heads_left: array [Class] of HeadCount;
  pair_taken: boolean;
  list_next: array [Class] of RetryList;
  port_next: PortRegister;
  response_next: ResponseRegister;
  grant_next: GrantRegister;
  allocate_next: Slot;
  command_next: Slot;
  slot_free_next: SlotFreeRegister;
  occ_next: array [Class] of EntryCount;
  held_next: array [Class] of EntryCount;
  owed_next: array [Class] of OwedCount;
  free_next: EntryCount;
  granted_next: array [Tag] of boolean;
  room: boolean;
  tag: Tag;
  class: Class;
  picked: Tag;
begin
  list_next := retry_list;
  occ_next := occ;
  held_next := held;
  owed_next := owed;
  free_next := free_count;
  granted_next := granted;
  response_next.valid := false;
  undefine response_next.retry;
  undefine response_next.tag;
  grant_next.valid := false;
  undefine grant_next.tag;
  undefine grant_next.class;
  ClearSlot(allocate_next);
  slot_free_next.valid := false;
  undefine slot_free_next.class;
  command_next := command;

  -- crosspoint sees the ports
  if grant.valid then
    tag := grant.tag;
    if requester[tag].phase = WaitGrant & requester[tag].class = grant.class then
      requester[tag].phase := Granted;
    else
      error "grant not expected";
    end;
  end;
  if response.valid then
    tag := response.tag;
    if response.retry then
      if requester[tag].phase = Sent then
        requester[tag].phase := WaitGrant;
      elsif requester[tag].phase = Resent then
        error "resend with a valid token refused";
      else
        error "retry not expected";
      end;
    else
      if requester[tag].phase = Sent | requester[tag].phase = Resent then
        requester[tag].phase := Accepted;
      else
        error "accept not expected";
      end;
    end;
  end;

  -- T0, header taken at the port
  if offer.valid then
    tag := offer.tag;
    port_next.valid := true;
    port_next.tag := tag;
    if requester[tag].phase = Idle then
      requester[tag].phase := Sent;
      requester[tag].class := offer.class;
      requester[tag].listed := false;
      port_next.class := offer.class;
      port_next.token := false;
    else
      requester[tag].phase := Resent;
      port_next.class := requester[tag].class;
      port_next.token := true;
    end;
  else
    port_next.valid := false;
    undefine port_next.tag;
    undefine port_next.class;
    undefine port_next.token;
  end;

  -- grant, decided first from registered state
  grant_made := Eligible(0) | Eligible(1);
  if grant_made then
    assert retry_list[choice].head_count > 0 "grant from an empty head";
    granted_tag := retry_list[choice].head[0];
    PopHead(list_next[choice]);

    assert requester[granted_tag].listed & requester[granted_tag].class = choice
           & requester[granted_tag].ahead = 0
      "token granted out of arrival order";
    requester[granted_tag].listed := false;
    undefine requester[granted_tag].ahead;
    for t: Tag do
      if requester[t].phase != Idle then
        if requester[t].listed & requester[t].class = choice then
          requester[t].ahead := requester[t].ahead - 1;
        end;
      end;
    end;

    occ_next[choice] := occ_next[choice] + 1;
    held_next[choice] := held_next[choice] + 1;
    owed_next[choice] := owed_next[choice] - 1;
    free_next := free_next - 1;
    granted_next[granted_tag] := true;
    granted_class[granted_tag] := choice;
    grant_next.valid := true;
    grant_next.tag := granted_tag;
    grant_next.class := choice;
  end;

  -- head entries left after this cycle's grant
  for c: Class do
    heads_left[c] := retry_list[c].head_count - ((grant_made & choice = c) ? 1 : 0);
  end;

  -- list macros: a word write goes first, a refill read waits for a free port
  for c: Class do
    if retry_list[c].read.valid then
      assert heads_left[c] = 0 "refill overwrites a valid head";
      list_next[c].head := retry_list[c].read.half;
      list_next[c].head_count := HEAD_ENTRIES;
    end;
    ClearWord(list_next[c].read);

    if retry_list[c].write.valid then
      list_next[c].macro[retry_list[c].macro_count] := retry_list[c].write.half;
      list_next[c].macro_count := retry_list[c].macro_count + 1;
      ClearWord(list_next[c].write);
    elsif retry_list[c].macro_count > 0 & !retry_list[c].read.valid & heads_left[c] = 0 then
      list_next[c].read.valid := true;
      list_next[c].read.half := retry_list[c].macro[0];
      for i: 0..MACRO_WORDS-1 do
        if i + 1 < retry_list[c].macro_count then
          list_next[c].macro[i] := retry_list[c].macro[i + 1];
        end;
      end;
      list_next[c].macro_count := retry_list[c].macro_count - 1;
      undefine list_next[c].macro[retry_list[c].macro_count - 1];
    end;
  end;

  -- T1, admission against the registered counts
  if port.valid then
    tag := port.tag;
    class := port.class;
    response_next.valid := true;
    response_next.tag := tag;

    if port.token & granted[tag] then
      held_next[class] := held_next[class] - 1;
      granted_next[tag] := false;
      undefine granted_class[tag];
      response_next.retry := false;
      SetSlot(allocate_next, tag);
    else
      assert !port.token "resend lost its grant";
      if occ[class] < reserved[class] & owed[class] = 0
         & free_count - (grant_made ? 1 : 0) >= 1 then
        occ_next[class] := occ_next[class] + 1;
        free_next := free_next - 1;
        response_next.retry := false;
        SetSlot(allocate_next, tag);
      else
        owed_next[class] := owed_next[class] + 1;
        requester[tag].ahead := ListedAhead(class);
        requester[tag].listed := true;
        if heads_left[class] < HEAD_ENTRIES & EmptyBehindHead(retry_list[class]) then
          AppendHead(list_next[class], tag);
        elsif !retry_list[class].pair.valid then
          SetSlot(list_next[class].pair, tag);
        else
          list_next[class].write.valid := true;
          list_next[class].write.half[0] := retry_list[class].pair.tag;
          list_next[class].write.half[1] := tag;
          ClearSlot(list_next[class].pair);
        end;
        response_next.retry := true;
      end;
    end;
  end;

  -- A lone entry in the pair register moves to the head once nothing older
  -- is behind the head, so that it does not wait for a partner.
  for c: Class do
    pair_taken := port.valid & response_next.retry & port.class = c;
    if retry_list[c].pair.valid & !pair_taken & !retry_list[c].write.valid
       & retry_list[c].macro_count = 0 & !retry_list[c].read.valid
       & heads_left[c] < HEAD_ENTRIES then
      AppendHead(list_next[c], retry_list[c].pair.tag);
      ClearSlot(list_next[c].pair);
    end;
  end;

  -- slot freed by a command taken two cycles ago
  if slot_free.valid then
    occ_next[slot_free.class] := occ_next[slot_free.class] - 1;
    free_next := free_next + 1;
  end;

  -- T2, entry index from the free vector
  if allocate.valid then
    assert physical_free > 0 "no physical entry at allocation";
    physical_free := physical_free - 1;
    candidate[candidate_count] := allocate.tag;
    candidate_count := candidate_count + 1;
  end;

  -- sequencer takes the command
  if take then
    tag := command.tag;
    slot_free_next.valid := true;
    slot_free_next.class := requester[tag].class;
    ClearSlot(command_next);
    assert requester[tag].phase = Accepted "command taken before its accept";
    ClearRequester(requester[tag]);
  end;

  -- picker releases the entry at P2
  if pick < QUEUE_DEPTH then
    picked := candidate[pick];
    for i: 0..QUEUE_DEPTH-2 do
      if i >= pick & i + 1 < candidate_count then
        candidate[i] := candidate[i + 1];
      end;
    end;
    candidate_count := candidate_count - 1;
    undefine candidate[candidate_count];
    physical_free := physical_free + 1;
    SetSlot(command_next, picked);
    pick_allowed := false;
  else
    pick_allowed := true;
  end;

  -- collisions the run must reach
  cover grant_made & port.valid & !port.token & !response_next.retry
    "accept and grant in one cycle";
  cover grant_made & port.valid & !port.token & response_next.retry & owed[port.class] = 0
        & occ[port.class] < reserved[port.class] & free_count = 1
    "grant takes the last entry from a new request";
  cover grant_made & port.valid & !port.token & !response_next.retry & slot_free.valid
    "free count hit three times in one cycle";
  cover grant_made & slot_free.valid & slot_free.class = choice
    "occ raised by a grant and lowered by a freed slot";
  cover grant_made & port.valid & port.token & port.class = choice
    "held raised and lowered in one cycle";
  cover port.valid & response_next.retry & grant_made & choice = port.class
        & retry_list[choice].head_count = HEAD_ENTRIES & EmptyBehindHead(retry_list[choice])
    "refusal into the head entry that its grant empties";
  cover port.valid & response_next.retry & retry_list[port.class].macro_count > 0
    "refusal behind a word in the macro";
  cover exists c: Class do retry_list[c].read.valid end
    "refill read lands in the head";
  cover exists c: Class do retry_list[c].pair.valid & EmptyBehindHead(list_next[c])
        & list_next[c].head_count > 0 end
    "lone entry moves from the pair register to the head";
  cover exists c: Class do owed[c] = TAG_COUNT end
    "every tag in one retry list";
  cover exists c: Class do occ[c] > reserved[c] end
    "reservation below occ";

  -- bounded wait while a list has room
  room := false;
  for c: Class do
    if owed[c] > 0 & occ[c] < reserved[c] & free_count > 0 then
      room := true;
    end;
  end;
  if room & !grant_made then
    assert wait_cycles < WAIT_BOUND "list with room waits too long for a grant";
    wait_cycles := wait_cycles + 1;
  else
    wait_cycles := 0;
  end;

  port := port_next;
  response := response_next;
  grant := grant_next;
  allocate := allocate_next;
  retry_list := list_next;
  occ := occ_next;
  held := held_next;
  owed := owed_next;
  free_count := free_next;
  granted := granted_next;
  command := command_next;
  slot_free := slot_free_next;
end;

-- CYCLE RULES

-- Choices that make no difference are pinned to one value, so that each
-- successor state is reached by one rule.
function ChoiceValid(choice: Class): boolean;
begin
  if Eligible(0) & Eligible(1) then
    return true;
  elsif Eligible(1) then
    return choice = 1;
  else
    return choice = 0;
  end;
end;

function PickValid(pick: PickIndex; take: boolean): boolean;
begin
  if pick = QUEUE_DEPTH then
    return true;
  end;
  return pick_allowed & pick < candidate_count & (!command.valid | take);
end;

ruleset t: Tag; c: Class; pick: PickIndex; take: boolean; choice: Class do
rule "cycle with a request"
  (requester[t].phase = Idle | (requester[t].phase = Granted & c = 0))
  & PickValid(pick, take) & (take -> command.valid) & ChoiceValid(choice)
==>
var
  offer: Offer;
begin
  offer.valid := true;
  offer.tag := t;
  offer.class := c;
  Cycle(offer, pick, take, choice);
end;
end;

ruleset pick: PickIndex; take: boolean; choice: Class do
rule "cycle without a request"
  PickValid(pick, take) & (take -> command.valid) & ChoiceValid(choice)
==>
var
  offer: Offer;
begin
  offer.valid := false;
  Cycle(offer, pick, take, choice);
end;
end;

-- The ck_mc copy of a reservation changes at a clock edge, between cycles.
ruleset c: Class; value: EntryCount do
rule "reservation write"
  reserved[c] != value
==>
begin
  reserved[c] := value;
end;
end;

-- CHECKS

function QueuedOf(c: Class): EntryCount;
var
  count: EntryCount;
begin
  count := 0;
  if allocate.valid then
    if requester[allocate.tag].class = c then
      count := count + 1;
    end;
  end;
  for i: 0..QUEUE_DEPTH-1 do
    if i < candidate_count then
      if requester[candidate[i]].class = c then
        count := count + 1;
      end;
    end;
  end;
  if command.valid then
    if requester[command.tag].class = c then
      count := count + 1;
    end;
  end;
  if slot_free.valid then
    if slot_free.class = c then
      count := count + 1;
    end;
  end;
  return count;
end;

function GrantedOf(c: Class): 0..TAG_COUNT;
var
  count: 0..TAG_COUNT;
begin
  count := 0;
  for t: Tag do
    if granted[t] then
      if granted_class[t] = c then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function ListLength(c: Class): OwedCount;
begin
  return retry_list[c].head_count + (retry_list[c].pair.valid ? 1 : 0)
         + 2 * ((retry_list[c].write.valid ? 1 : 0) + retry_list[c].macro_count
                + (retry_list[c].read.valid ? 1 : 0));
end;

invariant "owed equals the list length"
  forall c: Class do owed[c] = ListLength(c) end;

invariant "occ counts entries and held slots"
  forall c: Class do occ[c] = QueuedOf(c) + held[c] end;

invariant "held counts granted tags"
  forall c: Class do held[c] = GrantedOf(c) end;

invariant "free count matches occ"
  free_count + occ[0] + occ[1] = QUEUE_DEPTH;

invariant "held slots and the free count have physical entries"
  physical_free >= free_count + held[0] + held[1] + (allocate.valid ? 1 : 0);

ruleset t: Tag do
liveness "requester is served"
  requester[t].phase = Idle;
end;
