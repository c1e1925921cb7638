-- SIZES

const
  TILES: 2;
  BANKS: 2;                       -- banks of one parity group
  WORDS: 2;
  QUEUE_ENTRIES: 2;               -- four in the design, two fill within the short runs below
  LATENCY: 2;                     -- grant to response register, stage 1 reads the SRAM
  BANK_BEATS: 2;                  -- bank beat b loads every word of bank b
  MAX_BEATS: 2;                   -- offset beats of one tile in one run
  READS_PER_BEAT: 2;
  MAX_READS: 4;                   -- MAX_BEATS * READS_PER_BEAT
  BEAT_BUFFER: 2;
  OFFSET_SLOTS: 4;                -- MAX_BEATS * TILES, positions of the rotating order
  NO_REQUEST: 2;                  -- BANKS, the choice of sending nothing
  SEND_CHOICES: 9;                -- (BANKS + 1) ^ TILES
  READY_CHOICES: 4;               -- 2 ^ TILES

  -- Lets the producer send the next input tile's first bank beat between a
  -- run's offset beats, the order that deadlocks.
  FORBIDDEN_ORDER: false;

type
  Tile: 0..TILES-1;
  Bank: 0..BANKS-1;
  Word: 0..WORDS-1;
  Version: 0..1;
  Shape: 0..1;
  QueueIndex: 0..QUEUE_ENTRIES-1;
  QueueCount: 0..QUEUE_ENTRIES;
  Stage: 0..LATENCY-1;
  ReadIndex: 0..MAX_READS-1;
  ReadCount: 0..MAX_READS;
  BeatCount: 0..MAX_BEATS;
  BufferCount: 0..BEAT_BUFFER;
  FrontCount: 0..READS_PER_BEAT;
  OffsetSlot: 0..OFFSET_SLOTS;
  BankBeat: 0..BANK_BEATS;

  Request: record
    valid: boolean;
    bank: Bank;
    word: Word;
  end;

  BankStage: record
    valid: boolean;
    tile: Tile;
    word: Word;
    version: Version;
  end;

  Response: record
    valid: boolean;
    bank: Bank;
    word: Word;
    version: Version;
  end;

  RunState: enum { RUN_IDLE, RUN_ARMED, RUN_ACTIVE };
  TileState: enum { TILE_IDLE, TILE_RUN, TILE_DONE };
  BeatKind: enum { NO_BEAT, BANK_WRITE, OFFSET_WRITE };
  Phase: enum { SENDING_BANK, SENDING_OFFSETS };

  Beat: record
    kind: BeatKind;
    bank: Bank;
    tile: Tile;
    version: Version;
  end;

var
  -- TILES
  tile_state: array [Tile] of TileState;
  credits: array [Tile] of QueueCount;
  xreq: array [Tile] of Request;
  tags: array [Tile] of array [ReadIndex] of Bank;
  issued: array [Tile] of ReadCount;
  answered: array [Tile] of ReadCount;
  retired: array [Tile] of ReadCount;
  front: array [Tile] of FrontCount;
  buffered: array [Tile] of BufferCount;
  received: array [Tile] of BeatCount;
  xrsp: array [Tile] of Response;

  -- CROSSBAR AND BANKS
  queue: array [Tile] of array [QueueIndex] of Request;
  queued: array [Tile] of QueueCount;
  priority: array [Bank] of Tile;
  pipeline: array [Bank] of array [Stage] of BankStage;
  credit_pulse: array [Tile] of boolean;
  memory: array [Bank] of Version;

  -- RUN CONTROL AND SOFTWARE
  run: RunState;
  run_shape: Shape;
  run_version: Version;
  done: boolean;
  start_rejected: boolean;
  software_waiting: boolean;
  software_shape: Shape;

  -- PRODUCER AND LOAD PORT
  port: Beat;
  phase: Phase;
  producer_shape: Shape;
  producer_version: Version;
  next_bank: BankBeat;
  next_offset: OffsetSlot;
  early_bank: boolean;

-- RUN SHAPES

function beats(shape: Shape; t: Tile): BeatCount;
begin
  if shape = 0 then
    if t = 0 then return 2; else return 1; end;
  else
    if t = 0 then return 1; else return 0; end;
  end;
end;

function reads(shape: Shape; t: Tile): ReadCount;
begin
  return beats(shape, t) * READS_PER_BEAT;
end;

function slot_used(shape: Shape; slot: OffsetSlot): boolean;
begin
  return slot < OFFSET_SLOTS & slot / TILES < beats(shape, slot % TILES);
end;

function next_slot(shape: Shape; slot: OffsetSlot): OffsetSlot;
var s: OffsetSlot;
begin
  s := slot;
  while s < OFFSET_SLOTS & !slot_used(shape, s) do
    s := s + 1;
  end;
  return s;
end;

-- HELPERS

procedure clear_request(var r: Request);
begin
  r.valid := false;
  undefine r.bank;
  undefine r.word;
end;

procedure clear_stage(var s: BankStage);
begin
  s.valid := false;
  undefine s.tile;
  undefine s.word;
  undefine s.version;
end;

procedure clear_response(var r: Response);
begin
  r.valid := false;
  undefine r.bank;
  undefine r.word;
  undefine r.version;
end;

procedure clear_port();
begin
  port.kind := NO_BEAT;
  undefine port.bank;
  undefine port.tile;
  undefine port.version;
end;

procedure clear_tile_run(t: Tile);
begin
  for i: ReadIndex do undefine tags[t][i]; end;
  issued[t] := 0;
  answered[t] := 0;
  retired[t] := 0;
  front[t] := 0;
  buffered[t] := 0;
  received[t] := 0;
end;

function digit(value: 0..SEND_CHOICES; base: 2..NO_REQUEST+1; position: Tile): 0..NO_REQUEST;
var rest: 0..SEND_CHOICES; shifted: 0..TILES;
begin
  rest := value;
  shifted := 0;
  while shifted < position do
    rest := rest / base;
    shifted := shifted + 1;
  end;
  return rest % base;
end;

function bank_busy(b: Bank): boolean;
begin
  return exists s: Stage do pipeline[b][s].valid end;
end;

-- ONE CORE EDGE

procedure core_edge(sends: 0..SEND_CHOICES-1; ready: 0..READY_CHOICES-1; software: boolean);
var
  choice: 0..NO_REQUEST;
  new_xrsp: array [Tile] of Response;
  new_pulse: array [Tile] of boolean;
  head: array [Tile] of Request;
  granted: 0..TILES;
  candidate: Tile;
  accepted: boolean;
  old_run: RunState;
  old_port: Beat;
begin
  old_run := run;
  old_port := port;

  -- responses into the tiles
  for t: Tile do
    if xrsp[t].valid then
      if tile_state[t] != TILE_RUN | answered[t] = issued[t] then
        error "response for a tile with no read outstanding";
      end;
      assert xrsp[t].bank = tags[t][answered[t]] "response from another bank than the oldest read";
      assert xrsp[t].word = answered[t] % WORDS "response carries another word than asked for";
      assert xrsp[t].version = run_version "response carries data of another input tile";
      undefine tags[t][answered[t]];
      answered[t] := answered[t] + 1;
    end;
  end;

  -- samples out and tile done
  for t: Tile do
    if retired[t] < answered[t] & digit(ready, 2, t) = 1 then
      retired[t] := retired[t] + 1;
    end;
    if tile_state[t] = TILE_RUN & retired[t] = reads(run_shape, t) then
      tile_state[t] := TILE_DONE;
    end;
  end;

  -- bank pipelines to the response registers
  for t: Tile do
    clear_response(new_xrsp[t]);
  end;
  for b: Bank do
    if pipeline[b][LATENCY-1].valid then
      alias s: pipeline[b][LATENCY-1] do
        if new_xrsp[s.tile].valid then
          error "two responses for one tile and group in one cycle";
        end;
        new_xrsp[s.tile].valid := true;
        new_xrsp[s.tile].bank := b;
        new_xrsp[s.tile].word := s.word;
        new_xrsp[s.tile].version := s.version;
      end;
    end;
    for i := LATENCY-1 to 1 by -1 do
      pipeline[b][i] := pipeline[b][i-1];
      if pipeline[b][i].valid & i = 1 then
        pipeline[b][i].version := memory[b];
      end;
    end;
    clear_stage(pipeline[b][0]);
  end;
  xrsp := new_xrsp;

  -- round-robin arbitration per bank
  for t: Tile do
    new_pulse[t] := false;
    head[t] := queue[t][0];
  end;
  for b: Bank do
    granted := TILES;
    for k := 0 to TILES-1 do
      candidate := (priority[b] + k) % TILES;
      if granted = TILES & head[candidate].valid & head[candidate].bank = b then
        granted := candidate;
      end;
    end;
    if granted < TILES then
      if pipeline[b][0].valid then
        error "bank granted twice in one cycle";
      end;
      if new_pulse[granted] then
        error "tile granted by two banks of one group in one cycle";
      end;
      pipeline[b][0].valid := true;
      pipeline[b][0].tile := granted;
      pipeline[b][0].word := queue[granted][0].word;
      for i := 0 to QUEUE_ENTRIES-2 do
        queue[granted][i] := queue[granted][i+1];
      end;
      clear_request(queue[granted][QUEUE_ENTRIES-1]);
      queued[granted] := queued[granted] - 1;
      new_pulse[granted] := true;
      priority[b] := (granted + 1) % TILES;
    end;
  end;

  -- request registers into the crossbar queues
  for t: Tile do
    if xreq[t].valid then
      if queued[t] = QUEUE_ENTRIES then
        error "request into a full crossbar queue";
      end;
      queue[t][queued[t]] := xreq[t];
      queued[t] := queued[t] + 1;
    end;
    clear_request(xreq[t]);
  end;

  -- tiles send, refill and take credits
  for t: Tile do
    choice := digit(sends, NO_REQUEST + 1, t);
    if choice != NO_REQUEST & front[t] > 0 & credits[t] > 0 then
      xreq[t].valid := true;
      xreq[t].bank := choice;
      xreq[t].word := issued[t] % WORDS;
      tags[t][issued[t]] := choice;
      issued[t] := issued[t] + 1;
      front[t] := front[t] - 1;
      credits[t] := credits[t] - 1;
    elsif front[t] = 0 & buffered[t] > 0 then
      buffered[t] := buffered[t] - 1;
      front[t] := READS_PER_BEAT;
    end;
    if credit_pulse[t] then
      if credits[t] = QUEUE_ENTRIES then
        error "credit for a tile that holds every credit";
      end;
      credits[t] := credits[t] + 1;
    end;
  end;
  credit_pulse := new_pulse;

  -- load port
  accepted := false;
  if old_port.kind = BANK_WRITE & old_run != RUN_ACTIVE then
    if bank_busy(old_port.bank) then
      error "bank write meets a read";
    end;
    memory[old_port.bank] := old_port.version;
    accepted := true;
  elsif old_port.kind = OFFSET_WRITE & old_run != RUN_IDLE & buffered[old_port.tile] < BEAT_BUFFER then
    alias t: old_port.tile do
      if tile_state[t] != TILE_RUN | received[t] = beats(run_shape, t) then
        error "offset beat for a tile that expects none";
      end;
      if old_run = RUN_ARMED then
        run := RUN_ACTIVE;
        run_version := old_port.version;
      elsif old_port.version != run_version then
        error "offset beats of two input tiles in one run";
      end;
      buffered[t] := buffered[t] + 1;
      received[t] := received[t] + 1;
    end;
    accepted := true;
  end;
  if accepted then
    clear_port();
  end;

  -- run end
  if old_run = RUN_ACTIVE & forall t: Tile do tile_state[t] = TILE_DONE end then
    run := RUN_IDLE;
    done := true;
  end;

  -- software: START, or clear DONE
  if software then
    if software_waiting & done then
      done := false;
      software_waiting := false;
    elsif !software_waiting | (old_run != RUN_IDLE & !start_rejected) then
      if old_run = RUN_IDLE then
        for t: Tile do
          if issued[t] != answered[t] | xreq[t].valid | queued[t] > 0 then
            error "START with reads of the last run in flight";
          end;
          clear_tile_run(t);
          tile_state[t] := beats(software_shape, t) = 0 ? TILE_DONE : TILE_RUN;
        end;
        run := RUN_ARMED;
        run_shape := software_shape;
        undefine run_version;
        software_shape := 1 - software_shape;
        software_waiting := true;
      else
        start_rejected := true;
      end;
    end;
  end;
end;

-- PRODUCER

procedure present(early: boolean);
begin
  if phase = SENDING_BANK then
    port.kind := BANK_WRITE;
    port.bank := next_bank;
    port.version := producer_version;
    next_bank := next_bank + 1;
    if next_bank = BANK_BEATS then
      phase := SENDING_OFFSETS;
      next_bank := 0;
      next_offset := next_slot(producer_shape, 0);
    end;
  elsif early then
    port.kind := BANK_WRITE;
    port.bank := 0;
    port.version := 1 - producer_version;
    early_bank := true;
  else
    port.kind := OFFSET_WRITE;
    port.tile := next_offset % TILES;
    port.version := producer_version;
    next_offset := next_slot(producer_shape, next_offset + 1);
    if next_offset = OFFSET_SLOTS then
      phase := SENDING_BANK;
      next_bank := early_bank ? 1 : 0;
      early_bank := false;
      producer_version := 1 - producer_version;
      producer_shape := 1 - producer_shape;
    end;
  end;
end;

function early_allowed(): boolean;
begin
  return FORBIDDEN_ORDER & phase = SENDING_OFFSETS & !early_bank
         & next_offset != next_slot(producer_shape, 0);
end;

-- START STATE

startstate
begin
  for t: Tile do
    tile_state[t] := TILE_IDLE;
    credits[t] := QUEUE_ENTRIES;
    clear_request(xreq[t]);
    clear_response(xrsp[t]);
    clear_tile_run(t);
    for i: QueueIndex do clear_request(queue[t][i]); end;
    queued[t] := 0;
    credit_pulse[t] := false;
  end;
  for b: Bank do
    priority[b] := 0;
    for s: Stage do clear_stage(pipeline[b][s]); end;
    memory[b] := 0;
  end;
  run := RUN_IDLE;
  run_shape := 0;
  undefine run_version;
  done := false;
  start_rejected := false;
  software_waiting := false;
  software_shape := 0;
  clear_port();
  phase := SENDING_BANK;
  producer_shape := 0;
  producer_version := 1;
  next_bank := 0;
  next_offset := 0;
  early_bank := false;
end;

-- RULES

function can_send(t: Tile): boolean;
begin
  return front[t] > 0 & credits[t] > 0;
end;

function can_retire(t: Tile): boolean;
begin
  return retired[t] < answered[t] | xrsp[t].valid;
end;

function port_moves(): boolean;
begin
  return port.kind = NO_BEAT
         | port.kind = BANK_WRITE & run != RUN_ACTIVE
         | port.kind = OFFSET_WRITE & run != RUN_IDLE & buffered[port.tile] < BEAT_BUFFER;
end;

function software_acts(): boolean;
begin
  return !software_waiting | done | run != RUN_IDLE & !start_rejected;
end;

-- Choices that cannot change anything are left out, so every successor is
-- reached by one combination only.
ruleset sends: 0..SEND_CHOICES-1; ready: 0..READY_CHOICES-1; software: boolean; produce: boolean; early: boolean do
  rule "edge"
    (forall t: Tile do
       (digit(sends, NO_REQUEST + 1, t) = NO_REQUEST | can_send(t))
       & (digit(ready, 2, t) = 0 | can_retire(t))
     end)
    & (software -> software_acts())
    & (produce -> port_moves())
    & (early -> produce & early_allowed())
  ==>
  begin
    core_edge(sends, ready, software);
    if produce then
      assert port.kind = NO_BEAT "producer overwrites a waiting beat";
      present(early);
    end;
  end;
end;

-- PROPERTIES

invariant "credits are conserved"
  forall t: Tile do
    credits[t] + queued[t] + (xreq[t].valid ? 1 : 0) + (credit_pulse[t] ? 1 : 0) = QUEUE_ENTRIES
  end;

invariant "reads only during an active run"
  run != RUN_ACTIVE -> forall b: Bank do !bank_busy(b) end;

invariant "samples never pass their reads"
  forall t: Tile do retired[t] <= answered[t] & answered[t] <= issued[t] end;

liveness "every read is answered"
  forall t: Tile do answered[t] = issued[t] end;

liveness "every run ends"
  run = RUN_IDLE;

-- COVERAGE

cover "a tile waits for a credit"
  exists t: Tile do front[t] > 0 & credits[t] = 0 end;

cover "a crossbar queue is full"
  exists t: Tile do queued[t] = QUEUE_ENTRIES end;

cover "two tiles ask for one bank"
  queue[0][0].valid & queue[1][0].valid & queue[0][0].bank = queue[1][0].bank;

cover "a tile reads two banks back to back"
  exists t: Tile do exists b: Bank do
    pipeline[b][0].valid & pipeline[b][0].tile = t
    & exists c: Bank do c != b & pipeline[c][1].valid & pipeline[c][1].tile = t end
  end end;

cover "a bank beat waits for the end of a run"
  port.kind = BANK_WRITE & run = RUN_ACTIVE;

cover "an offset beat waits for START"
  port.kind = OFFSET_WRITE & run = RUN_IDLE;

cover "START is written during the bank beats"
  run = RUN_ARMED & phase = SENDING_BANK & next_bank > 0;

cover "START is rejected"
  start_rejected;

cover "a tile with no taps is done at once"
  run = RUN_ARMED & exists t: Tile do tile_state[t] = TILE_DONE end;
