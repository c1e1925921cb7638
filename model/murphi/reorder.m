-- SIZES

const
  REORDER_DEPTH: 4;
  CORNER_DEPTH: 2;                -- REORDER_DEPTH / 2
  SPARE_SLOTS: 2;                 -- hold below this many free entries, counted one edge late
  GROUPS: 2;                      -- a fractional tap reads one corner in each group
  POSITIONS: 2;                   -- integer positions, position p lies in group p
  TAP_IDS: 8;                     -- 2 * REORDER_DEPTH, enough to tell a reused slot apart
  NO_TAP: 3;                      -- tap choices: 0 fractional, 1 and 2 integer at position 0 and 1
  RESPONSE_CHOICES: 4;            -- 2 ^ GROUPS

  -- A shared tap classified in the cycle that its source's response is written
  -- takes that response from the write port. Without it the tap waits forever.
  FORWARDING: true;

type
  Slot: 0..REORDER_DEPTH-1;
  SlotCount: 0..REORDER_DEPTH;
  CornerIndex: 0..CORNER_DEPTH-1;
  CornerCount: 0..CORNER_DEPTH;
  Group: 0..GROUPS-1;
  Position: 0..POSITIONS-1;
  TapId: 0..TAP_IDS-1;
  Value: 0..TAP_IDS-1;            -- a pixel (integer read) or the corner of tap id (fractional read)
  TapChoice: 0..NO_TAP;
  TagIndex: 0..REORDER_DEPTH-1;
  TagCount: 0..REORDER_DEPTH;

  TapKind: enum { FRACTIONAL, INTEGER, SHARED };
  Target: enum { TO_RING, TO_CORNER };

  Tap: record
    valid: boolean;
    fractional: boolean;
    position: Position;
  end;

  RingSlot: record
    valid: boolean;
    kind: TapKind;
    id: TapId;
    position: Position;
    source: Slot;
    ready: boolean;
    data: Value;
  end;

  CornerEntry: record
    slot: Slot;
    got: array [Group] of boolean;
    value: Value;
  end;

  Tag: record
    target: Target;
    slot: Slot;                   -- ring slot of the tap, also for a corner
  end;

  Response: record
    valid: boolean;
    value: Value;
  end;

  SharingEntry: record
    valid: boolean;
    slot: Slot;
  end;

var
  -- PIPELINE STAGES
  stage_position: Tap;
  stage_class: Tap;

  -- REORDER RING
  ring: array [Slot] of RingSlot;
  head: Slot;
  occupied: SlotCount;
  ring_free: SlotCount;           -- registered free count
  entered: TapId;
  retired: TapId;

  -- CORNER RING
  corners: array [CornerIndex] of CornerEntry;
  corner_count: CornerCount;
  corner_free: CornerCount;       -- registered free count

  -- HOLD FLAGS
  slot_low: boolean;
  corner_low: boolean;

  -- SHARING TABLE
  sharing: array [Position] of SharingEntry;

  -- TAG FIFOS, RESPONSE REGISTERS AND THE READS IN FLIGHT
  tags: array [Group] of array [TagIndex] of Tag;
  tag_count: array [Group] of TagCount;
  flight: array [Group] of array [TagIndex] of Value;
  flight_count: array [Group] of TagCount;
  xrsp: array [Group] of Response;
  forwarded: boolean;             -- observation only, for coverage

-- HELPERS

procedure clear_tap(var t: Tap);
begin
  t.valid := false;
  undefine t.fractional;
  undefine t.position;
end;

procedure clear_slot(var s: RingSlot);
begin
  s.valid := false;
  undefine s.kind;
  undefine s.id;
  undefine s.position;
  undefine s.source;
  undefine s.ready;
  undefine s.data;
end;

procedure clear_corner(var c: CornerEntry);
begin
  undefine c.slot;
  for g: Group do undefine c.got[g]; end;
  undefine c.value;
end;

procedure clear_response(var r: Response);
begin
  r.valid := false;
  undefine r.value;
end;

procedure clear_sharing(var e: SharingEntry);
begin
  e.valid := false;
  undefine e.slot;
end;

procedure send_read(g: Group; target: Target; slot: Slot; value: Value);
begin
  tags[g][tag_count[g]].target := target;
  tags[g][tag_count[g]].slot := slot;
  tag_count[g] := tag_count[g] + 1;
  flight[g][flight_count[g]] := value;
  flight_count[g] := flight_count[g] + 1;
end;

function bit(value: 0..RESPONSE_CHOICES-1; position: Group): 0..1;
var rest: 0..RESPONSE_CHOICES-1; shifted: 0..GROUPS;
begin
  rest := value;
  shifted := 0;
  while shifted < position do
    rest := rest / 2;
    shifted := shifted + 1;
  end;
  return rest % 2;
end;

function held(): boolean;
begin
  return stage_class.valid & (slot_low | stage_class.fractional & corner_low);
end;

-- ONE EDGE

procedure edge(choice: TapChoice; respond: 0..RESPONSE_CHOICES-1);
var
  old_xrsp: array [Group] of Response;
  old_sharing: array [Position] of SharingEntry;
  written: array [Slot] of boolean;
  written_value: array [Slot] of Value;
  hold: boolean;
  slot: Slot;
  source: Slot;
begin
  old_xrsp := xrsp;
  old_sharing := sharing;
  hold := held();
  forwarded := false;
  for s: Slot do
    written[s] := false;
    undefine written_value[s];
  end;

  -- retire the head in tap order
  if occupied > 0 & ring[head].ready then
    alias h: ring[head] do
      assert h.id = retired "tap retired out of order or twice";
      if h.kind = FRACTIONAL then
        assert corner_count > 0 & corners[0].slot = head "corner ring out of step with the reorder ring";
        assert corners[0].value = h.id "fractional tap retired with another tap's corners";
        for i := 0 to CORNER_DEPTH-2 do
          corners[i] := corners[i+1];
        end;
        clear_corner(corners[CORNER_DEPTH-1]);
        corner_count := corner_count - 1;
      else
        assert h.data = h.position "integer or shared tap retired with another pixel";
      end;
      clear_slot(h);
    end;
    head := (head + 1) % REORDER_DEPTH;
    occupied := occupied - 1;
    retired := (retired + 1) % TAP_IDS;
  end;

  -- responses written through the tag FIFOs
  for g: Group do
    if old_xrsp[g].valid then
      if tag_count[g] = 0 then
        error "response with an empty tag FIFO";
      end;
      alias tag: tags[g][0] do
        if tag.target = TO_RING then
          assert ring[tag.slot].valid & ring[tag.slot].kind = INTEGER & !ring[tag.slot].ready
                 "integer response for a slot that does not wait for it";
          ring[tag.slot].ready := true;
          ring[tag.slot].data := old_xrsp[g].value;
          written[tag.slot] := true;
          written_value[tag.slot] := old_xrsp[g].value;
          alias entry: sharing[ring[tag.slot].position] do
            if entry.valid & entry.slot = tag.slot then
              clear_sharing(entry);
            end;
          end;
          for s: Slot do
            if ring[s].valid & ring[s].kind = SHARED & !ring[s].ready & ring[s].source = tag.slot then
              ring[s].ready := true;
              ring[s].data := old_xrsp[g].value;
            end;
          end;
        else
          for i: CornerIndex do
            if i < corner_count & corners[i].slot = tag.slot then
              if corners[i].got[g] then
                error "second corner from one group";
              end;
              corners[i].got[g] := true;
              if isundefined(corners[i].value) then
                corners[i].value := old_xrsp[g].value;
              else
                assert corners[i].value = old_xrsp[g].value "corners of two taps in one entry";
              end;
              if forall h: Group do corners[i].got[h] end then
                ring[tag.slot].ready := true;
              end;
            end;
          end;
        end;
      end;
      for i := 0 to REORDER_DEPTH-2 do
        tags[g][i] := tags[g][i+1];
      end;
      undefine tags[g][REORDER_DEPTH-1];
      tag_count[g] := tag_count[g] - 1;
    end;
  end;

  -- classify and allocate unless held
  if stage_class.valid & !hold then
    if occupied = REORDER_DEPTH then
      error "reorder ring overflow";
    end;
    slot := (head + occupied) % REORDER_DEPTH;
    ring[slot].valid := true;
    ring[slot].id := entered;
    ring[slot].ready := false;
    occupied := occupied + 1;
    entered := (entered + 1) % TAP_IDS;

    if stage_class.fractional then
      if corner_count = CORNER_DEPTH then
        error "corner ring overflow";
      end;
      ring[slot].kind := FRACTIONAL;
      corners[corner_count].slot := slot;
      for g: Group do
        corners[corner_count].got[g] := false;
        send_read(g, TO_CORNER, slot, ring[slot].id);
      end;
      corner_count := corner_count + 1;
    else
      ring[slot].position := stage_class.position;
      if old_sharing[stage_class.position].valid then
        source := old_sharing[stage_class.position].slot;
        ring[slot].kind := SHARED;
        ring[slot].source := source;
        if written[source] & FORWARDING then
          ring[slot].ready := true;
          ring[slot].data := written_value[source];
          forwarded := true;
        end;
      else
        ring[slot].kind := INTEGER;
        sharing[stage_class.position].valid := true;
        sharing[stage_class.position].slot := slot;
        send_read(stage_class.position, TO_RING, slot, stage_class.position);
      end;
    end;
  end;

  -- advance the stages, the hold stops all of them
  if !hold then
    stage_class := stage_position;
    clear_tap(stage_position);
    if choice != NO_TAP then
      stage_position.valid := true;
      stage_position.fractional := choice = 0;
      if choice != 0 then
        stage_position.position := choice - 1;
      end;
    end;
  end;

  -- the crossbar answers reads in order per group
  for g: Group do
    clear_response(xrsp[g]);
    if bit(respond, g) = 1 then
      xrsp[g].valid := true;
      xrsp[g].value := flight[g][0];
      for i := 0 to REORDER_DEPTH-2 do
        if i + 1 < flight_count[g] then
          flight[g][i] := flight[g][i+1];
        else
          undefine flight[g][i];
        end;
      end;
      undefine flight[g][REORDER_DEPTH-1];
      flight_count[g] := flight_count[g] - 1;
    end;
  end;

  -- low flags from the free counts of the last edge
  slot_low := ring_free < SPARE_SLOTS;
  corner_low := corner_free < SPARE_SLOTS;
  ring_free := REORDER_DEPTH - occupied;
  corner_free := CORNER_DEPTH - corner_count;
end;

-- START STATE

startstate
begin
  clear_tap(stage_position);
  clear_tap(stage_class);
  for s: Slot do clear_slot(ring[s]); end;
  head := 0;
  occupied := 0;
  ring_free := REORDER_DEPTH;
  entered := 0;
  retired := 0;
  for i: CornerIndex do clear_corner(corners[i]); end;
  corner_count := 0;
  corner_free := CORNER_DEPTH;
  slot_low := false;
  corner_low := false;
  forwarded := false;
  for p: Position do clear_sharing(sharing[p]); end;
  for g: Group do
    for i: TagIndex do
      undefine tags[g][i];
      undefine flight[g][i];
    end;
    tag_count[g] := 0;
    flight_count[g] := 0;
    clear_response(xrsp[g]);
  end;
end;

-- RULES

-- A read is answered at the earliest one edge after it is sent. Choices that
-- cannot change anything are left out.
ruleset choice: TapChoice; respond: 0..RESPONSE_CHOICES-1 do
  rule "edge"
    (choice = NO_TAP | !held())
    & forall g: Group do bit(respond, g) = 0 | flight_count[g] > 0 end
  ==>
  begin
    edge(choice, respond);
  end;
end;

-- PROPERTIES

invariant "free counts match the rings"
  ring_free = REORDER_DEPTH - occupied & corner_free = CORNER_DEPTH - corner_count;

invariant "every waiting integer tap is in the sharing table"
  forall s: Slot do
    ring[s].valid & ring[s].kind = INTEGER & !ring[s].ready
      -> sharing[ring[s].position].valid & sharing[ring[s].position].slot = s
  end;

-- Left out without forwarding, so that the run shows the deadlock itself.
invariant "a shared tap waits on a live source"
  FORWARDING -> forall s: Slot do
    ring[s].valid & ring[s].kind = SHARED & !ring[s].ready
      -> ring[ring[s].source].valid & ring[ring[s].source].kind = INTEGER & !ring[ring[s].source].ready
  end;

liveness "every tap retires"
  occupied = 0;

-- COVERAGE

cover "a shared tap takes a forwarded response"
  forwarded;

cover "the ring is full"
  occupied = REORDER_DEPTH;

cover "the corner ring is full"
  corner_count = CORNER_DEPTH;

cover "two shared taps wait on one source"
  exists s: Slot do exists t: Slot do
    s != t & ring[s].valid & ring[t].valid & ring[s].kind = SHARED & ring[t].kind = SHARED
    & !ring[s].ready & !ring[t].ready & ring[s].source = ring[t].source
  end end;

cover "a fractional tap finishes behind a later integer tap"
  exists s: Slot do exists t: Slot do
    ring[s].valid & ring[t].valid & ring[s].kind = FRACTIONAL & !ring[s].ready
    & ring[t].kind = INTEGER & ring[t].ready
    & (t + REORDER_DEPTH - head) % REORDER_DEPTH > (s + REORDER_DEPTH - head) % REORDER_DEPTH
  end end;
