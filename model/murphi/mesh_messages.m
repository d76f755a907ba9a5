-- CONSTANTS

const
  TAG_COUNT: 3;
  CLASS_COUNT: 3;
  SUBCHANNEL_COUNT: 2;
  OTHER_CLASS: 2;                      -- the one class of subchannel 1, classes below are in 0
  DEPTH_0: 2;                          -- queue depth of subchannel 0
  DEPTH_1: 1;
  QUEUE_DEPTH: 3;                      -- both subchannels
  LIST_DEPTH: 3;                       -- room for every tag, as 512 entries for 256 tags
  REQUEST_SLOTS: 3;
  OUTPUT_SLOTS: 3;
  RESERVATION_WRITES: 2;

-- TYPES

type
  Tag: scalarset(TAG_COUNT);
  Class: 0..CLASS_COUNT-1;
  Subchannel: 0..SUBCHANNEL_COUNT-1;
  EntryCount: 0..DEPTH_0;
  QueueCount: 0..QUEUE_DEPTH;
  ListCount: 0..LIST_DEPTH;
  ListIndex: 0..LIST_DEPTH-1;

  -- The copy flag is a ghost that tells the first live instance of a tag
  -- from a second one (a duplicate resend or a reused tag). The block never
  -- reads it.
  Owner: record
    tag: Tag;
    copy: boolean;
  end;

  Phase: enum { Idle, WaitResponse, WaitGrant, Granted, WaitResendResponse, Queued };

  Instance: record
    phase: Phase;
    class: Class;
    stale: boolean;                    -- message in flight carries a token without its grant
    robbed: boolean;                   -- a copy of the tag used its grant
    issued: boolean;                   -- command issued before the accept arrived
    kept: boolean;                     -- its request stayed at the port across a reset
    listed: boolean;                   -- ghost, in a retry list
    ahead: ListCount;                  -- ghost, listed instances of its class refused earlier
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
  copy: array [Tag] of Instance;

  request_count: 0..REQUEST_SLOTS;
  request_channel: array [0..REQUEST_SLOTS-1] of Request;
  output_count: 0..OUTPUT_SLOTS;
  output_channel: array [0..OUTPUT_SLOTS-1] of Output;

  reserved: array [Class] of EntryCount;
  occ: array [Class] of EntryCount;
  held: array [Class] of EntryCount;
  free_count: array [Subchannel] of EntryCount;
  retry_list: array [Class] of RetryList;
  owed_tag: array [Tag] of boolean;    -- owed vector, one bit per tag
  queue_count: QueueCount;
  queue: array [0..QUEUE_DEPTH-1] of QueueEntry;
  granted: array [Tag] of boolean;
  granted_copy: array [Tag] of boolean;        -- ghost
  granted_class: array [Tag] of Class;         -- ghost

  resets_left: 0..1;
  reservation_writes_left: 0..RESERVATION_WRITES;
  copies_left: 0..1;
  other_entries: 0..DEPTH_1;           -- entries of subchannel 1 without a tracked tag

-- SIZES

function SubchannelOf(class: Class): Subchannel;
begin
  return (class < OTHER_CLASS) ? 0 : 1;
end;

function Depth(subchannel: Subchannel): EntryCount;
begin
  return (subchannel = 0) ? DEPTH_0 : DEPTH_1;
end;

-- INSTANCES

function MakeOwner(tag: Tag; copy: boolean): Owner;
var
  owner: Owner;
begin
  owner.tag := tag;
  owner.copy := copy;
  return owner;
end;

procedure SetInstance(owner: Owner; value: Instance);
begin
  if owner.copy then
    copy[owner.tag] := value;
  else
    requester[owner.tag] := value;
  end;
end;

function GetInstance(owner: Owner): Instance;
begin
  if owner.copy then
    return copy[owner.tag];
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
  undefine instance.kept;
  undefine instance.listed;
  undefine instance.ahead;
end;

procedure StartInstance(var instance: Instance; phase: Phase; class: Class; stale: boolean);
begin
  instance.phase := phase;
  instance.class := class;
  instance.stale := stale;
  instance.robbed := false;
  instance.issued := false;
  instance.kept := false;
  instance.listed := false;
  undefine instance.ahead;
end;

function SameOwner(a: Owner; b: Owner): boolean;
begin
  return a.tag = b.tag & a.copy = b.copy;
end;

function Kept(instance: Instance): boolean;
begin
  if instance.phase = Idle then
    return false;
  end;
  return instance.kept;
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
  for s: Subchannel do
    free_count[s] := Depth(s);
  end;
  queue_count := 0;
  undefine queue;
  other_entries := 0;
  for t: Tag do
    owed_tag[t] := false;
    granted[t] := false;
    undefine granted_copy[t];
    undefine granted_class[t];
  end;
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
  owed_tag[owner.tag] := true;

  instance := GetInstance(owner);
  instance.listed := true;
  instance.ahead := 0;
  for t: Tag do
    if requester[t].phase != Idle then
      if requester[t].listed & requester[t].class = class & !SameOwner(owner, MakeOwner(t, false)) then
        instance.ahead := instance.ahead + 1;
      end;
    end;
    if copy[t].phase != Idle then
      if copy[t].listed & copy[t].class = class & !SameOwner(owner, MakeOwner(t, true)) then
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
  owed_tag[owner.tag] := false;

  instance := GetInstance(owner);
  assert instance.listed & instance.class = class "granted instance is not listed";
  assert instance.ahead = 0 "token granted out of arrival order";
  instance.listed := false;
  undefine instance.ahead;
  SetInstance(owner, instance);
  for t: Tag do
    MoveUp(requester[t], class);
    MoveUp(copy[t], class);
  end;
end;

function ListedAnywhere(tag: Tag): boolean;
begin
  for c: Class do
    for i: ListIndex do
      if i < retry_list[c].count then
        if retry_list[c].slot[i].tag = tag then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function ListedIn(subchannel: Subchannel; tag: Tag): boolean;
begin
  for c: Class do
    if SubchannelOf(c) = subchannel then
      for i: ListIndex do
        if i < retry_list[c].count then
          if retry_list[c].slot[i].tag = tag then
            return true;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

-- START

ruleset resets: 0..1; writes: 0..RESERVATION_WRITES do
startstate "reset released"
begin
  for t: Tag do
    ClearInstance(requester[t]);
    ClearInstance(copy[t]);
  end;
  request_count := 0;
  undefine request_channel;
  FlushBlock();
  for c: Class do
    reserved[c] := 1;
  end;
  resets_left := resets;
  reservation_writes_left := writes;
  copies_left := 1;
end;
end;

-- CROSSPOINT

-- Requesters use subchannel 0. Subchannel 1 takes only the reused tag below.
ruleset t: Tag; c: 0..OTHER_CLASS-1 do
rule "new request"
  requester[t].phase = Idle & copy[t].phase = Idle & request_count < REQUEST_SLOTS
==>
begin
  StartInstance(requester[t], WaitResponse, c, false);
  SendRequest(MakeOwner(t, false), c, false);
end;
end;

ruleset t: Tag; d: boolean do
rule "resend after grant"
  (d ? copy[t].phase : requester[t].phase) = Granted & request_count < REQUEST_SLOTS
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
  copies_left > 0 & copy[t].phase = Idle & HasRequest(MakeOwner(t, false))
  & requester[t].phase = WaitResendResponse & request_count < REQUEST_SLOTS
==>
begin
  copies_left := copies_left - 1;
  StartInstance(copy[t], WaitResendResponse, requester[t].class, true);
  SendRequest(MakeOwner(t, true), requester[t].class, true);
end;
end;

-- A crosspoint that kept a request at the port across a reset can also have
-- dropped its tag and give the tag to a new request. That request goes to
-- subchannel 1, and with busy set other traffic fills that subchannel first,
-- so that the request is refused there.
ruleset t: Tag; busy: boolean do
rule "reused tag"
  copies_left > 0 & copy[t].phase = Idle & Kept(requester[t]) & request_count < REQUEST_SLOTS
  & (busy -> free_count[1] > 0)
==>
begin
  copies_left := copies_left - 1;
  if busy then
    other_entries := other_entries + 1;
    occ[OTHER_CLASS] := occ[OTHER_CLASS] + 1;
    free_count[1] := free_count[1] - 1;
  end;
  StartInstance(copy[t], WaitResponse, OTHER_CLASS, false);
  SendRequest(MakeOwner(t, true), OTHER_CLASS, false);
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

  -- A copy refused without a list entry would wait for a grant that never
  -- comes. No later output names it, so it is dropped here.
  case Retry:
    if (instance.phase = WaitResponse | (instance.phase = WaitResendResponse & instance.stale))
       & message.dropped then
      ClearInstance(instance);
    elsif instance.phase = WaitResponse | (instance.phase = WaitResendResponse & instance.stale) then
      instance.phase := WaitGrant;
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
  subchannel: Subchannel;
  tag: Tag;
  instance: Instance;
begin
  message := request_channel[0];
  DropRequest();
  class := message.class;
  subchannel := SubchannelOf(class);
  tag := message.owner.tag;

  instance := GetInstance(message.owner);
  if instance.phase != Idle then
    instance.kept := false;
    SetInstance(message.owner, instance);
  end;

  if message.token & granted[tag] then
    assert granted[tag] & granted_class[tag] = class
      & (granted_copy[tag] = message.owner.copy
         | (requester[tag].phase != Idle & copy[tag].phase != Idle))
      "held slot taken by another request";

    -- Copies of one tag cannot be told apart, so the first token of the tag
    -- after its grant takes the held slot. The other copy then arrives as a
    -- stale token.
    cover granted_copy[tag] != message.owner.copy "copy of a tag uses its grant";
    if granted_copy[tag] != message.owner.copy then
      instance := GetInstance(MakeOwner(tag, granted_copy[tag]));
      if HasRequest(MakeOwner(tag, granted_copy[tag])) then
        instance.stale := true;
      else
        instance.robbed := true;
      end;
      SetInstance(MakeOwner(tag, granted_copy[tag]), instance);
    end;

    held[class] := held[class] - 1;
    granted[tag] := false;
    undefine granted_copy[tag];
    undefine granted_class[tag];
    Enqueue(message.owner, class);
    SendOutput(Accept, message.owner, class, false);
  else
    if message.token then
      instance := GetInstance(message.owner);
      assert instance.stale "resend lost its grant";
      cover !message.owner.copy "stale token after a reset";
      cover message.owner.copy "duplicate resend";
    end;
    if occ[class] < reserved[class] & retry_list[class].count = 0 & free_count[subchannel] > 0 then
      occ[class] := occ[class] + 1;
      free_count[subchannel] := free_count[subchannel] - 1;
      Enqueue(message.owner, class);
      SendOutput(Accept, message.owner, class, false);

    -- A tag that is owed or has a grant on record is not logged again, so
    -- that no tag can be granted twice and no list head waits on another copy.
    elsif owed_tag[tag] | granted[tag] then
      cover owed_tag[tag] "refused copy of a listed tag";
      cover granted[tag] "refused copy of a granted tag";
      cover ListedIn(1 - subchannel, tag) "refused copy of a tag listed in the other subchannel";
      cover granted[tag] & SubchannelOf(granted_class[tag]) != subchannel
        "refused copy of a tag granted in the other subchannel";
      SendOutput(Retry, message.owner, class, true);
    else
      Push(message.owner, class);
      SendOutput(Retry, message.owner, class, false);
    end;
  end;
end;

-- GRANT

ruleset c: Class do
rule "grant token"
  retry_list[c].count > 0 & occ[c] < reserved[c] & free_count[SubchannelOf(c)] > 0
  & output_count < OUTPUT_SLOTS
==>
var
  owner: Owner;
begin
  Pop(c, owner);
  occ[c] := occ[c] + 1;
  held[c] := held[c] + 1;
  free_count[SubchannelOf(c)] := free_count[SubchannelOf(c)] - 1;
  assert !granted[owner.tag] "tag granted twice";
  granted[owner.tag] := true;
  granted_copy[owner.tag] := owner.copy;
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
  free_count[SubchannelOf(entry.class)] := free_count[SubchannelOf(entry.class)] + 1;

  instance := GetInstance(entry.owner);
  if instance.phase = Queued then
    ClearInstance(instance);
  else
    instance.issued := true;
  end;
  SetInstance(entry.owner, instance);
end;
end;

-- OTHER TRAFFIC

rule "other command issued"
  other_entries > 0
==>
begin
  other_entries := other_entries - 1;
  occ[OTHER_CLASS] := occ[OTHER_CLASS] - 1;
  free_count[1] := free_count[1] + 1;
end;

-- CONFIGURATION

-- A write of zero is stored as one, so that no class is ever closed.
function StoredReservation(value: EntryCount): EntryCount;
begin
  return (value = 0) ? 1 : value;
end;

ruleset c: 0..OTHER_CLASS-1; value: EntryCount do
rule "reservation write"
  reservation_writes_left > 0 & reserved[c] != StoredReservation(value)
==>
begin
  reservation_writes_left := reservation_writes_left - 1;
  cover value = 0 "reservation write of zero";
  cover StoredReservation(value) < occ[c] "reservation lowered below occ";
  cover StoredReservation(value) > reserved[c] & retry_list[c].count > 0
        & free_count[SubchannelOf(c)] > 0
    "reservation raised with tokens owed";
  reserved[c] := StoredReservation(value);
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
  cover exists c: Class do held[c] > 0 end "reset with grants outstanding";
  FlushBlock();
  for t: Tag do
    if keep & (HasRequest(MakeOwner(t, false)) | requester[t].phase = Granted) then
      requester[t].stale := HasRequest(MakeOwner(t, false));
      requester[t].robbed := requester[t].phase = Granted;
      requester[t].issued := false;
      requester[t].kept := HasRequest(MakeOwner(t, false));
      requester[t].listed := false;
      undefine requester[t].ahead;
    else
      ClearInstance(requester[t]);
    end;
    if keep & (HasRequest(MakeOwner(t, true)) | copy[t].phase = Granted) then
      copy[t].stale := HasRequest(MakeOwner(t, true));
      copy[t].robbed := copy[t].phase = Granted;
      copy[t].issued := false;
      copy[t].kept := HasRequest(MakeOwner(t, true));
      copy[t].listed := false;
      undefine copy[t].ahead;
    else
      ClearInstance(copy[t]);
    end;
  end;
  if !keep then
    request_count := 0;
    undefine request_channel;
  end;
end;
end;

-- CHECKS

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

function UsedIn(subchannel: Subchannel): QueueCount;
var
  count: QueueCount;
begin
  count := 0;
  for c: Class do
    if SubchannelOf(c) = subchannel then
      count := count + QueuedOf(c) + held[c] + ((c = OTHER_CLASS) ? other_entries : 0);
    end;
  end;
  return count;
end;

function ListEntries(): 0..CLASS_COUNT * LIST_DEPTH;
var
  count: 0..CLASS_COUNT * LIST_DEPTH;
begin
  count := 0;
  for c: Class do
    count := count + retry_list[c].count;
  end;
  return count;
end;

function OwedBits(): 0..TAG_COUNT;
var
  count: 0..TAG_COUNT;
begin
  count := 0;
  for t: Tag do
    if owed_tag[t] then
      count := count + 1;
    end;
  end;
  return count;
end;

invariant "held counts granted tags"
  forall c: Class do held[c] = GrantedOf(c) end;

invariant "occ counts entries and held slots"
  forall c: Class do occ[c] = QueuedOf(c) + held[c] + ((c = OTHER_CLASS) ? other_entries : 0) end;

invariant "free count matches the queue"
  forall s: Subchannel do free_count[s] + UsedIn(s) = Depth(s) end;

invariant "owed vector matches the lists"
  forall t: Tag do owed_tag[t] = ListedAnywhere(t) end;

-- With the owed vector matching the lists, as many owed bits as list entries
-- means that no tag is listed twice.
invariant "no tag in the lists twice"
  ListEntries() = OwedBits();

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
