-- CONSTANTS

const
  TAG_COUNT: 3;
  CLASS_COUNT: 2;
  QUEUE_DEPTH: 2;
  LIST_DEPTH: 3;                       -- one waiting instance per tag
  REQUEST_SLOTS: 3;
  OUTPUT_SLOTS: 3;
  RESERVATION_WRITES: 2;

-- TYPES

type
  Tag: scalarset(TAG_COUNT);
  Class: 0..CLASS_COUNT-1;
  EntryCount: 0..QUEUE_DEPTH;
  ListCount: 0..LIST_DEPTH;
  ListIndex: 0..LIST_DEPTH-1;

  -- The duplicate flag is a ghost that tells the original instance of a
  -- tag from its duplicate. The block never reads it.
  Owner: record
    tag: Tag;
    duplicate: boolean;
  end;

  Phase: enum { Idle, WaitResponse, WaitGrant, Granted, WaitResendResponse, Queued };

  Instance: record
    phase: Phase;
    class: Class;
    stale: boolean;                    -- message in flight carries a token without its grant
    robbed: boolean;                   -- a copy of the tag used its grant
    issued: boolean;                   -- command issued before the accept arrived
    listed: boolean;                   -- ghost, in a retry list
    ahead: ListCount;                  -- ghost, listed instances of its class refused earlier
    dropped: boolean;                  -- ghost, refused without a list entry
  end;

  Request: record
    owner: Owner;
    class: Class;
    token: boolean;
  end;

  OutputKind: enum { Accept, Retry, Grant };

  Output: record
    kind: OutputKind;
    owner: Owner;
    class: Class;
    dropped: boolean;                  -- ghost
  end;

  RetryList: record
    count: ListCount;
    slot: array [ListIndex] of Owner;
  end;

  QueueEntry: record
    owner: Owner;
    class: Class;
  end;

-- STATE

var
  requester: array [Tag] of Instance;
  duplicate: array [Tag] of Instance;

  request_count: 0..REQUEST_SLOTS;
  request_channel: array [0..REQUEST_SLOTS-1] of Request;
  output_count: 0..OUTPUT_SLOTS;
  output_channel: array [0..OUTPUT_SLOTS-1] of Output;

  reserved: array [Class] of EntryCount;
  occ: array [Class] of EntryCount;
  held: array [Class] of EntryCount;
  free_count: EntryCount;
  retry_list: array [Class] of RetryList;
  queue_count: EntryCount;
  queue: array [0..QUEUE_DEPTH-1] of QueueEntry;
  granted: array [Tag] of boolean;
  granted_duplicate: array [Tag] of boolean;   -- ghost
  granted_class: array [Tag] of Class;         -- ghost
  sticky_error: boolean;

  resets_left: 0..1;
  reservation_writes_left: 0..RESERVATION_WRITES;
  duplicates_left: 0..1;

-- INSTANCES

function MakeOwner(tag: Tag; duplicate: boolean): Owner;
var
  owner: Owner;
begin
  owner.tag := tag;
  owner.duplicate := duplicate;
  return owner;
end;

procedure SetInstance(owner: Owner; value: Instance);
begin
  if owner.duplicate then
    duplicate[owner.tag] := value;
  else
    requester[owner.tag] := value;
  end;
end;

function GetInstance(owner: Owner): Instance;
begin
  if owner.duplicate then
    return duplicate[owner.tag];
  else
    return requester[owner.tag];
  end;
end;

procedure ClearInstance(var instance: Instance);
begin
  instance.phase := Idle;
  undefine instance.class;
  undefine instance.stale;
  undefine instance.robbed;
  undefine instance.issued;
  undefine instance.listed;
  undefine instance.ahead;
  undefine instance.dropped;
end;

procedure StartInstance(var instance: Instance; phase: Phase; class: Class; stale: boolean);
begin
  instance.phase := phase;
  instance.class := class;
  instance.stale := stale;
  instance.robbed := false;
  instance.issued := false;
  instance.listed := false;
  undefine instance.ahead;
  instance.dropped := false;
end;

function SameOwner(a: Owner; b: Owner): boolean;
begin
  return a.tag = b.tag & a.duplicate = b.duplicate;
end;

-- CHANNELS

procedure SendRequest(owner: Owner; class: Class; token: boolean);
begin
  assert request_count < REQUEST_SLOTS "request channel overflow";
  request_channel[request_count].owner := owner;
  request_channel[request_count].class := class;
  request_channel[request_count].token := token;
  request_count := request_count + 1;
end;

procedure DropRequest();
begin
  for i: 0..REQUEST_SLOTS-2 do
    if i + 1 < request_count then
      request_channel[i] := request_channel[i + 1];
    end;
  end;
  request_count := request_count - 1;
  undefine request_channel[request_count];
end;

function HasRequest(owner: Owner): boolean;
begin
  for i: 0..REQUEST_SLOTS-1 do
    if i < request_count then
      if SameOwner(request_channel[i].owner, owner) then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure SendOutput(kind: OutputKind; owner: Owner; class: Class; dropped: boolean);
begin
  assert output_count < OUTPUT_SLOTS "output channel overflow";
  output_channel[output_count].kind := kind;
  output_channel[output_count].owner := owner;
  if kind = Grant then
    output_channel[output_count].class := class;
  else
    undefine output_channel[output_count].class;
  end;
  if kind = Retry then
    output_channel[output_count].dropped := dropped;
  else
    undefine output_channel[output_count].dropped;
  end;
  output_count := output_count + 1;
end;

procedure DropOutput();
begin
  for i: 0..OUTPUT_SLOTS-2 do
    if i + 1 < output_count then
      output_channel[i] := output_channel[i + 1];
    end;
  end;
  output_count := output_count - 1;
  undefine output_channel[output_count];
end;

-- BLOCK

procedure FlushBlock();
begin
  for c: Class do
    occ[c] := 0;
    held[c] := 0;
    retry_list[c].count := 0;
    undefine retry_list[c].slot;
  end;
  free_count := QUEUE_DEPTH;
  queue_count := 0;
  undefine queue;
  for t: Tag do
    granted[t] := false;
    undefine granted_duplicate[t];
    undefine granted_class[t];
  end;
  sticky_error := false;
  output_count := 0;
  undefine output_channel;
end;

procedure Enqueue(owner: Owner; class: Class);
begin
  queue[queue_count].owner := owner;
  queue[queue_count].class := class;
  queue_count := queue_count + 1;
end;

procedure Push(owner: Owner; class: Class);
var
  instance: Instance;
begin
  assert retry_list[class].count < LIST_DEPTH "retry list overflow";
  retry_list[class].slot[retry_list[class].count] := owner;
  retry_list[class].count := retry_list[class].count + 1;

  instance := GetInstance(owner);
  instance.listed := true;
  instance.ahead := 0;
  for t: Tag do
    if requester[t].phase != Idle then
      if requester[t].listed & requester[t].class = class & !SameOwner(owner, MakeOwner(t, false)) then
        instance.ahead := instance.ahead + 1;
      end;
    end;
    if duplicate[t].phase != Idle then
      if duplicate[t].listed & duplicate[t].class = class & !SameOwner(owner, MakeOwner(t, true)) then
        instance.ahead := instance.ahead + 1;
      end;
    end;
  end;
  SetInstance(owner, instance);
end;

procedure MoveUp(var instance: Instance; class: Class);
begin
  if instance.phase != Idle then
    if instance.listed & instance.class = class then
      instance.ahead := instance.ahead - 1;
    end;
  end;
end;

procedure Pop(class: Class; var owner: Owner);
var
  instance: Instance;
begin
  owner := retry_list[class].slot[0];
  for i: 0..LIST_DEPTH-2 do
    if i + 1 < retry_list[class].count then
      retry_list[class].slot[i] := retry_list[class].slot[i + 1];
    end;
  end;
  retry_list[class].count := retry_list[class].count - 1;
  undefine retry_list[class].slot[retry_list[class].count];

  instance := GetInstance(owner);
  assert instance.listed & instance.class = class "granted instance is not listed";
  assert instance.ahead = 0 "token granted out of arrival order";
  instance.listed := false;
  undefine instance.ahead;
  SetInstance(owner, instance);
  for t: Tag do
    MoveUp(requester[t], class);
    MoveUp(duplicate[t], class);
  end;
end;

-- START

ruleset resets: 0..1; writes: 0..RESERVATION_WRITES do
startstate "reset released"
begin
  for t: Tag do
    ClearInstance(requester[t]);
    ClearInstance(duplicate[t]);
  end;
  request_count := 0;
  undefine request_channel;
  FlushBlock();
  for c: Class do
    reserved[c] := 1;
  end;
  resets_left := resets;
  reservation_writes_left := writes;
  duplicates_left := 1;
end;
end;

-- CROSSPOINT

ruleset t: Tag; c: Class do
rule "new request"
  requester[t].phase = Idle & duplicate[t].phase = Idle & request_count < REQUEST_SLOTS
==>
begin
  StartInstance(requester[t], WaitResponse, c, false);
  SendRequest(MakeOwner(t, false), c, false);
end;
end;

ruleset t: Tag; d: boolean do
rule "resend after grant"
  (d ? duplicate[t].phase : requester[t].phase) = Granted & request_count < REQUEST_SLOTS
==>
var
  instance: Instance;
begin
  instance := GetInstance(MakeOwner(t, d));
  instance.phase := WaitResendResponse;
  instance.stale := instance.robbed;
  instance.robbed := false;
  SetInstance(MakeOwner(t, d), instance);
  SendRequest(MakeOwner(t, d), instance.class, true);
end;
end;

-- The crosspoint sends one resend twice. The copy has no grant behind it.
ruleset t: Tag do
rule "duplicate resend"
  duplicates_left > 0 & duplicate[t].phase = Idle & HasRequest(MakeOwner(t, false))
  & requester[t].phase = WaitResendResponse & request_count < REQUEST_SLOTS
==>
begin
  duplicates_left := duplicates_left - 1;
  StartInstance(duplicate[t], WaitResendResponse, requester[t].class, true);
  SendRequest(MakeOwner(t, true), requester[t].class, true);
end;
end;

rule "deliver output"
  output_count > 0
==>
var
  message: Output;
  instance: Instance;
begin
  message := output_channel[0];
  DropOutput();
  instance := GetInstance(message.owner);

  switch message.kind
  case Accept:
    if instance.phase = WaitResponse | instance.phase = WaitResendResponse then
      if instance.issued then
        ClearInstance(instance);
      else
        instance.phase := Queued;
      end;
    else
      error "accept not expected";
    end;

  case Retry:
    if instance.phase = WaitResponse | (instance.phase = WaitResendResponse & instance.stale) then
      instance.phase := WaitGrant;
      instance.dropped := message.dropped;
    elsif instance.phase = WaitResendResponse then
      error "resend with a valid token refused";
    else
      error "retry not expected";
    end;

  case Grant:
    if instance.phase = WaitGrant & instance.class = message.class then
      instance.phase := Granted;
    else
      error "grant not expected";
    end;
  end;
  if message.kind != Grant & instance.phase != Idle then
    instance.stale := false;
  end;

  SetInstance(message.owner, instance);
end;

-- ADMISSION

rule "take request"
  request_count > 0 & output_count < OUTPUT_SLOTS
==>
var
  message: Request;
  class: Class;
  tag: Tag;
  instance: Instance;
begin
  message := request_channel[0];
  DropRequest();
  class := message.class;
  tag := message.owner.tag;

  if message.token & granted[tag] then
    assert granted[tag] & granted_class[tag] = class
      & (granted_duplicate[tag] = message.owner.duplicate
         | (requester[tag].phase != Idle & duplicate[tag].phase != Idle))
      "held slot taken by another request";

    -- Copies of one tag cannot be told apart, so the first token of the tag
    -- after its grant takes the held slot. The other copy then arrives as a
    -- stale token.
    cover granted_duplicate[tag] != message.owner.duplicate "copy of a tag uses its grant";
    if granted_duplicate[tag] != message.owner.duplicate then
      instance := GetInstance(MakeOwner(tag, granted_duplicate[tag]));
      if HasRequest(MakeOwner(tag, granted_duplicate[tag])) then
        instance.stale := true;
      else
        instance.robbed := true;
      end;
      SetInstance(MakeOwner(tag, granted_duplicate[tag]), instance);
    end;

    held[class] := held[class] - 1;
    granted[tag] := false;
    undefine granted_duplicate[tag];
    undefine granted_class[tag];
    Enqueue(message.owner, class);
    SendOutput(Accept, message.owner, class, false);
  else
    if message.token then
      instance := GetInstance(message.owner);
      assert instance.stale "resend lost its grant";
      cover !message.owner.duplicate "stale token after a reset";
      cover message.owner.duplicate "duplicate resend";
      sticky_error := true;
    end;
    if occ[class] < reserved[class] & retry_list[class].count = 0 & free_count > 0 then
      occ[class] := occ[class] + 1;
      free_count := free_count - 1;
      Enqueue(message.owner, class);
      SendOutput(Accept, message.owner, class, false);
    else
      if retry_list[class].count < LIST_DEPTH then
        Push(message.owner, class);
        SendOutput(Retry, message.owner, class, false);
      else
        cover true "push onto a full list";
        cover !message.token & !message.owner.duplicate "full list refuses a new request";
        sticky_error := true;
        SendOutput(Retry, message.owner, class, true);
      end;
    end;
  end;
end;

-- GRANT

-- Two copies of one tag can wait in a list after a duplicate of a stale
-- token. A head whose tag still holds a grant waits for that resend, because
-- a second grant to the tag would leave a held slot that no resend clears.
ruleset c: Class do
rule "grant token"
  retry_list[c].count > 0 & occ[c] < reserved[c] & free_count > 0 & output_count < OUTPUT_SLOTS
  & !granted[retry_list[c].slot[0].tag]
==>
var
  owner: Owner;
begin
  Pop(c, owner);
  occ[c] := occ[c] + 1;
  held[c] := held[c] + 1;
  free_count := free_count - 1;
  assert !granted[owner.tag] "tag granted twice";
  granted[owner.tag] := true;
  granted_duplicate[owner.tag] := owner.duplicate;
  granted_class[owner.tag] := c;
  SendOutput(Grant, owner, c, false);
end;
end;

-- ISSUE

ruleset i: 0..QUEUE_DEPTH-1 do
rule "issue command"
  i < queue_count
==>
var
  entry: QueueEntry;
  instance: Instance;
begin
  entry := queue[i];
  for j: 0..QUEUE_DEPTH-2 do
    if j >= i & j + 1 < queue_count then
      queue[j] := queue[j + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
  occ[entry.class] := occ[entry.class] - 1;
  free_count := free_count + 1;

  instance := GetInstance(entry.owner);
  if instance.phase = Queued then
    ClearInstance(instance);
  else
    instance.issued := true;
  end;
  SetInstance(entry.owner, instance);
end;
end;

-- CONFIGURATION

-- A reservation of zero closes the class, and its requesters then wait by
-- design, so writes here keep at least one slot.
ruleset c: Class; value: 1..QUEUE_DEPTH do
rule "reservation write"
  reservation_writes_left > 0 & reserved[c] != value
==>
begin
  reservation_writes_left := reservation_writes_left - 1;
  cover value < occ[c] "reservation lowered below occ";
  cover value > reserved[c] & retry_list[c].count > 0 & free_count > 0
    "reservation raised with tokens owed";
  reserved[c] := value;
end;
end;

-- CHANNEL RESET

-- With keep set, requests already in the channel and resends not yet sent
-- survive the reset, so their tokens arrive stale.
ruleset keep: boolean do
rule "ck_mc reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  cover held[0] + held[1] > 0 "reset with grants outstanding";
  FlushBlock();
  for t: Tag do
    if keep & (HasRequest(MakeOwner(t, false)) | requester[t].phase = Granted) then
      requester[t].stale := HasRequest(MakeOwner(t, false));
      requester[t].robbed := requester[t].phase = Granted;
      requester[t].issued := false;
      requester[t].listed := false;
      undefine requester[t].ahead;
      requester[t].dropped := false;
    else
      ClearInstance(requester[t]);
    end;
    if keep & (HasRequest(MakeOwner(t, true)) | duplicate[t].phase = Granted) then
      duplicate[t].stale := HasRequest(MakeOwner(t, true));
      duplicate[t].robbed := duplicate[t].phase = Granted;
      duplicate[t].issued := false;
      duplicate[t].listed := false;
      undefine duplicate[t].ahead;
      duplicate[t].dropped := false;
    else
      ClearInstance(duplicate[t]);
    end;
  end;
  if !keep then
    request_count := 0;
    undefine request_channel;
  end;
end;
end;

-- CHECKS

cover "head waits for the resend of its tag"
  exists c: Class do
    retry_list[c].count > 0 & occ[c] < reserved[c] & free_count > 0
    & granted[retry_list[c].slot[0].tag]
  end;

function QueuedOf(class: Class): EntryCount;
var
  count: EntryCount;
begin
  count := 0;
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_count then
      if queue[i].class = class then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function GrantedOf(class: Class): 0..TAG_COUNT;
var
  count: 0..TAG_COUNT;
begin
  count := 0;
  for t: Tag do
    if granted[t] then
      if granted_class[t] = class then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

invariant "held counts granted tags"
  forall c: Class do held[c] = GrantedOf(c) end;

invariant "occ counts entries and held slots"
  forall c: Class do occ[c] = QueuedOf(c) + held[c] end;

invariant "free count matches the queue"
  free_count + queue_count + held[0] + held[1] = QUEUE_DEPTH;

-- A list is full only when two copies of one tag wait in it, which needs a
-- duplicate of a stale token. The request refused then can belong to
-- another tag, and it is exempt from the liveness checks.
ruleset t: Tag do
liveness "requester is served"
  requester[t].phase = Idle | (requester[t].phase = WaitGrant & requester[t].dropped);
end;

ruleset t: Tag do
liveness "duplicate is served"
  duplicate[t].phase = Idle | (duplicate[t].phase = WaitGrant & duplicate[t].dropped);
end;
