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

  -- The copy flag is a ghost that tells a requester from a second copy of
  -- its header. The block never reads it.
  Owner: record
    tag: Tag;
    copy: boolean;
  end;

  Phase: enum { Idle, Sent, WaitGrant, Granted, Resent, Accepted };

  Requester: record
    phase: Phase;
    class: Class;
    listed: boolean;                   -- ghost, in a retry list
    ahead: OwedCount;                  -- ghost, listed requesters of its class refused earlier
  end;

  Slot: record
    valid: boolean;
    owner: Owner;
  end;

  Offer: record
    valid: boolean;
    owner: Owner;
    class: Class;
    token: boolean;
  end;

  PortRegister: record
    valid: boolean;
    owner: Owner;
    class: Class;
    token: boolean;
  end;

  ResponseRegister: record
    valid: boolean;
    retry: boolean;
    owner: Owner;
    dropped: boolean;                  -- ghost
  end;

  GrantRegister: record
    valid: boolean;
    owner: Owner;
    class: Class;
  end;

  SlotFreeRegister: record
    valid: boolean;
    class: Class;
  end;

  Word: array [0..1] of Owner;

  WordSlot: record
    valid: boolean;
    half: Word;
  end;

  RetryList: record
    head_count: HeadCount;
    head: array [0..HEAD_ENTRIES-1] of Owner;
    pair: Slot;                        -- first half of the next word
    write: WordSlot;                   -- register stage toward the macro
    macro_count: MacroCount;
    macro: array [0..MACRO_WORDS-1] of Word;
    read: WordSlot;                    -- word read from the macro, lands in the head next
  end;

-- STATE

var
  requester: array [Tag] of Requester;
  copy: array [Tag] of Requester;

  port: PortRegister;                  -- T0 to T1
  response: ResponseRegister;          -- mesh_rsp at T2
  grant: GrantRegister;                -- mesh_gnt0
  allocate: Slot;                      -- T2, index taken from the free vector

  reserved: array [Class] of EntryCount;
  occ: array [Class] of EntryCount;
  held: array [Class] of EntryCount;
  owed: array [Class] of OwedCount;
  free_count: EntryCount;
  owed_tag: array [Tag] of boolean;    -- owed vector, one bit per tag
  granted: array [Tag] of boolean;
  granted_copy: array [Tag] of boolean;  -- ghost
  granted_class: array [Tag] of Class;   -- ghost

  retry_list: array [Class] of RetryList;

  physical_free: EntryCount;
  candidate_count: EntryCount;
  candidate: array [0..QUEUE_DEPTH-1] of Owner;
  command: Slot;                       -- P3 and the sequencer port register
  slot_free: SlotFreeRegister;         -- slot-free event on its way to the centre
  pick_allowed: boolean;

  wait_cycles: 0..WAIT_BOUND;          -- ghost
  copies_left: 0..1;

-- REQUESTERS

function MakeOwner(tag: Tag; copy: boolean): Owner;
var
  owner: Owner;
begin
  owner.tag := tag;
  owner.copy := copy;
  return owner;
end;

function SameOwner(a: Owner; b: Owner): boolean;
begin
  return a.tag = b.tag & a.copy = b.copy;
end;

function GetRequester(owner: Owner): Requester;
begin
  if owner.copy then
    return copy[owner.tag];
  else
    return requester[owner.tag];
  end;
end;

procedure SetRequester(owner: Owner; value: Requester);
begin
  if owner.copy then
    copy[owner.tag] := value;
  else
    requester[owner.tag] := value;
  end;
end;

procedure ClearRequester(var r: Requester);
begin
  r.phase := Idle;
  undefine r.class;
  undefine r.listed;
  undefine r.ahead;
end;

procedure StartRequester(var r: Requester; phase: Phase; class: Class);
begin
  r.phase := phase;
  r.class := class;
  r.listed := false;
  undefine r.ahead;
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
    if copy[t].phase != Idle then
      if copy[t].listed & copy[t].class = c then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

procedure MoveUp(var r: Requester; c: Class);
begin
  if r.phase != Idle then
    if r.listed & r.class = c then
      r.ahead := r.ahead - 1;
    end;
  end;
end;

-- BLOCK

procedure ClearSlot(var s: Slot);
begin
  s.valid := false;
  undefine s.owner;
end;

procedure SetSlot(var s: Slot; owner: Owner);
begin
  s.valid := true;
  s.owner := owner;
end;

procedure ClearWord(var w: WordSlot);
begin
  w.valid := false;
  undefine w.half;
end;

procedure AppendHead(var l: RetryList; owner: Owner);
begin
  l.head[l.head_count] := owner;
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
  return retry_list[c].head_count > 0 & occ[c] < reserved[c] & free_count > 0;
end;

-- START

startstate "reset released"
begin
  for t: Tag do
    ClearRequester(requester[t]);
    ClearRequester(copy[t]);
  end;

  port.valid := false;
  undefine port.owner;
  undefine port.class;
  undefine port.token;
  response.valid := false;
  undefine response.retry;
  undefine response.owner;
  undefine response.dropped;
  grant.valid := false;
  undefine grant.owner;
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
  for t: Tag do
    owed_tag[t] := false;
    granted[t] := false;
    undefine granted_copy[t];
    undefine granted_class[t];
  end;

  physical_free := QUEUE_DEPTH;
  candidate_count := 0;
  undefine candidate;
  ClearSlot(command);
  slot_free.valid := false;
  undefine slot_free.class;
  pick_allowed := true;

  wait_cycles := 0;
  copies_left := 1;
end;

-- ONE CK_MC CYCLE

procedure Cycle(offer: Offer; pick: PickIndex; take: boolean; choice: Class);
var
  grant_made: boolean;
  granted_owner: Owner;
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
  owed_tag_next: array [Tag] of boolean;
  granted_next: array [Tag] of boolean;
  popped: boolean;
  listed: boolean;
  recorded: boolean;
  pushed: boolean;
  room: boolean;
  owner: Owner;
  r: Requester;
  tag: Tag;
  class: Class;
begin
  list_next := retry_list;
  occ_next := occ;
  held_next := held;
  owed_next := owed;
  free_next := free_count;
  owed_tag_next := owed_tag;
  granted_next := granted;
  response_next.valid := false;
  undefine response_next.retry;
  undefine response_next.owner;
  undefine response_next.dropped;
  grant_next.valid := false;
  undefine grant_next.owner;
  undefine grant_next.class;
  ClearSlot(allocate_next);
  slot_free_next.valid := false;
  undefine slot_free_next.class;
  command_next := command;
  pushed := false;

  -- crosspoint sees the ports
  if grant.valid then
    r := GetRequester(grant.owner);
    if r.phase = WaitGrant & r.class = grant.class then
      r.phase := Granted;
    else
      error "grant not expected";
    end;
    SetRequester(grant.owner, r);
  end;
  if response.valid then
    r := GetRequester(response.owner);
    if response.retry then
      -- A copy refused without a list entry would wait for a grant that
      -- never comes. No later output names it, so it is dropped here.
      if r.phase = Sent & response.dropped then
        ClearRequester(r);
      elsif r.phase = Sent then
        r.phase := WaitGrant;
      elsif r.phase = Resent then
        error "resend with a valid token refused";
      else
        error "retry not expected";
      end;
    else
      if r.phase = Sent | r.phase = Resent then
        r.phase := Accepted;
      else
        error "accept not expected";
      end;
    end;
    SetRequester(response.owner, r);
  end;

  -- T0, header taken at the port
  if offer.valid then
    port_next.valid := true;
    port_next.owner := offer.owner;
    port_next.class := offer.class;
    port_next.token := offer.token;
  else
    port_next.valid := false;
    undefine port_next.owner;
    undefine port_next.class;
    undefine port_next.token;
  end;

  -- grant, decided first from registered state
  grant_made := Eligible(0) | Eligible(1);
  if grant_made then
    assert retry_list[choice].head_count > 0 "grant from an empty head";
    granted_owner := retry_list[choice].head[0];
    tag := granted_owner.tag;
    PopHead(list_next[choice]);

    r := GetRequester(granted_owner);
    assert r.listed & r.class = choice & r.ahead = 0 "token granted out of arrival order";
    r.listed := false;
    undefine r.ahead;
    SetRequester(granted_owner, r);
    for t: Tag do
      MoveUp(requester[t], choice);
      MoveUp(copy[t], choice);
    end;

    occ_next[choice] := occ_next[choice] + 1;
    held_next[choice] := held_next[choice] + 1;
    owed_next[choice] := owed_next[choice] - 1;
    free_next := free_next - 1;
    owed_tag_next[tag] := false;
    assert !granted[tag] "tag granted twice";
    granted_next[tag] := true;
    granted_copy[tag] := granted_owner.copy;
    granted_class[tag] := choice;
    grant_next.valid := true;
    grant_next.owner := granted_owner;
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
    owner := port.owner;
    tag := owner.tag;
    class := port.class;
    response_next.valid := true;
    response_next.owner := owner;

    if port.token & granted[tag] then
      assert granted_class[tag] = class & granted_copy[tag] = owner.copy
        "held slot taken by another request";
      held_next[class] := held_next[class] - 1;
      granted_next[tag] := false;
      undefine granted_copy[tag];
      undefine granted_class[tag];
      response_next.retry := false;
      SetSlot(allocate_next, owner);
    else
      assert !port.token "resend lost its grant";
      response_next.retry := true;
      response_next.dropped := false;

      -- A refused tag that is owed or has a grant on record is not logged
      -- again. The lookup includes this cycle's grant, which pops a tag and
      -- records it at once, so the registered vectors give the same answer.
      popped := false;
      if grant_made then
        popped := granted_owner.tag = tag;
      end;
      listed := owed_tag[tag] & !popped;
      recorded := granted[tag] | popped;

      if occ[class] < reserved[class] & owed[class] = 0
         & free_count - (grant_made ? 1 : 0) >= 1 then
        occ_next[class] := occ_next[class] + 1;
        free_next := free_next - 1;
        response_next.retry := false;
        undefine response_next.dropped;
        SetSlot(allocate_next, owner);
      elsif listed | recorded then
        cover listed "refused copy of a listed tag";
        cover popped "refused copy of a tag granted in this cycle";
        cover granted[tag] "refused copy of a tag with a grant on record";
        response_next.dropped := true;
      else
        pushed := true;
        owed_next[class] := owed_next[class] + 1;
        owed_tag_next[tag] := true;
        r := GetRequester(owner);
        r.ahead := ListedAhead(class);
        r.listed := true;
        SetRequester(owner, r);
        if heads_left[class] < HEAD_ENTRIES & EmptyBehindHead(retry_list[class]) then
          AppendHead(list_next[class], owner);
        elsif !retry_list[class].pair.valid then
          SetSlot(list_next[class].pair, owner);
        else
          list_next[class].write.valid := true;
          list_next[class].write.half[0] := retry_list[class].pair.owner;
          list_next[class].write.half[1] := owner;
          ClearSlot(list_next[class].pair);
        end;
      end;
    end;
  end;

  -- A lone entry in the pair register moves to the head once nothing older
  -- is behind the head, so that it does not wait for a partner.
  for c: Class do
    pair_taken := pushed & port.class = c;
    if retry_list[c].pair.valid & !pair_taken & !retry_list[c].write.valid
       & retry_list[c].macro_count = 0 & !retry_list[c].read.valid
       & heads_left[c] < HEAD_ENTRIES then
      AppendHead(list_next[c], retry_list[c].pair.owner);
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
    candidate[candidate_count] := allocate.owner;
    candidate_count := candidate_count + 1;
  end;

  -- sequencer takes the command
  if take then
    r := GetRequester(command.owner);
    slot_free_next.valid := true;
    slot_free_next.class := r.class;
    assert r.phase = Accepted "command taken before its accept";
    ClearRequester(r);
    SetRequester(command.owner, r);
    ClearSlot(command_next);
  end;

  -- picker releases the entry at P2
  if pick < QUEUE_DEPTH then
    owner := candidate[pick];
    for i: 0..QUEUE_DEPTH-2 do
      if i >= pick & i + 1 < candidate_count then
        candidate[i] := candidate[i + 1];
      end;
    end;
    candidate_count := candidate_count - 1;
    undefine candidate[candidate_count];
    physical_free := physical_free + 1;
    SetSlot(command_next, owner);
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
  cover grant_made & port.valid & port.token & port.class = choice & !response_next.retry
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
  cover exists c: Class do owed[c] = TAG_COUNT - 1 end
    "every tag but one in one retry list";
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
  owed_tag := owed_tag_next;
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
rule "cycle with a new request"
  requester[t].phase = Idle & copy[t].phase = Idle
  & PickValid(pick, take) & (take -> command.valid) & ChoiceValid(choice)
==>
var
  offer: Offer;
begin
  StartRequester(requester[t], Sent, c);
  offer.valid := true;
  offer.owner := MakeOwner(t, false);
  offer.class := c;
  offer.token := false;
  Cycle(offer, pick, take, choice);
end;
end;

ruleset t: Tag; d: boolean; pick: PickIndex; take: boolean; choice: Class do
rule "cycle with a resend"
  (d ? copy[t].phase : requester[t].phase) = Granted
  & PickValid(pick, take) & (take -> command.valid) & ChoiceValid(choice)
==>
var
  offer: Offer;
  r: Requester;
begin
  r := GetRequester(MakeOwner(t, d));
  r.phase := Resent;
  SetRequester(MakeOwner(t, d), r);
  offer.valid := true;
  offer.owner := MakeOwner(t, d);
  offer.class := r.class;
  offer.token := true;
  Cycle(offer, pick, take, choice);
end;
end;

-- The crosspoint sends a refused header again, with the same tag, in the
-- cycle in which the retry reaches it. This stands for a reused tag. Its
-- admission finds the first copy in the list, popped by a grant in the same
-- cycle, or granted.
function RefusedNow(t: Tag): boolean;
begin
  if response.valid then
    return response.retry & SameOwner(response.owner, MakeOwner(t, false));
  end;
  return false;
end;

ruleset t: Tag; pick: PickIndex; take: boolean; choice: Class do
rule "cycle with a copy of a header"
  copies_left > 0 & copy[t].phase = Idle & RefusedNow(t)
  & PickValid(pick, take) & (take -> command.valid) & ChoiceValid(choice)
==>
var
  offer: Offer;
begin
  copies_left := copies_left - 1;
  StartRequester(copy[t], Sent, requester[t].class);
  offer.valid := true;
  offer.owner := MakeOwner(t, true);
  offer.class := requester[t].class;
  offer.token := false;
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
-- A write of zero is stored as one.
ruleset c: Class; value: EntryCount do
rule "reservation write"
  reserved[c] != ((value = 0) ? 1 : value)
==>
begin
  reserved[c] := (value = 0) ? 1 : value;
end;
end;

-- CHECKS

function ClassOf(owner: Owner): Class;
begin
  if owner.copy then
    return copy[owner.tag].class;
  else
    return requester[owner.tag].class;
  end;
end;

function QueuedOf(c: Class): EntryCount;
var
  count: EntryCount;
begin
  count := 0;
  if allocate.valid then
    if ClassOf(allocate.owner) = c then
      count := count + 1;
    end;
  end;
  for i: 0..QUEUE_DEPTH-1 do
    if i < candidate_count then
      if ClassOf(candidate[i]) = c then
        count := count + 1;
      end;
    end;
  end;
  if command.valid then
    if ClassOf(command.owner) = c then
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

function InList(l: RetryList; tag: Tag): boolean;
begin
  for i: 0..HEAD_ENTRIES-1 do
    if i < l.head_count then
      if l.head[i].tag = tag then
        return true;
      end;
    end;
  end;
  if l.pair.valid then
    if l.pair.owner.tag = tag then
      return true;
    end;
  end;
  if l.write.valid then
    if l.write.half[0].tag = tag | l.write.half[1].tag = tag then
      return true;
    end;
  end;
  for i: 0..MACRO_WORDS-1 do
    if i < l.macro_count then
      if l.macro[i][0].tag = tag | l.macro[i][1].tag = tag then
        return true;
      end;
    end;
  end;
  if l.read.valid then
    if l.read.half[0].tag = tag | l.read.half[1].tag = tag then
      return true;
    end;
  end;
  return false;
end;

function OwedBits(): OwedCount;
var
  count: OwedCount;
begin
  count := 0;
  for t: Tag do
    if owed_tag[t] then
      count := count + 1;
    end;
  end;
  return count;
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

invariant "owed vector matches the lists"
  forall t: Tag do owed_tag[t] = (InList(retry_list[0], t) | InList(retry_list[1], t)) end;

-- With the owed vector matching the lists, as many owed bits as list entries
-- means that no tag is listed twice.
invariant "no tag in the lists twice"
  owed[0] + owed[1] = OwedBits();

invariant "no grant on record for a listed tag"
  forall t: Tag do owed_tag[t] -> !granted[t] end;

ruleset t: Tag do
liveness "requester is served"
  requester[t].phase = Idle;
end;

ruleset t: Tag do
liveness "copy is served"
  copy[t].phase = Idle;
end;
