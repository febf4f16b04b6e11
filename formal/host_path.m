-- SIZES
-- One port writer and the host writer share four chunks. A port frame
-- reserves two chunks, against 24 at full size, and an injected frame
-- reserves exactly the chunks it fills.
const
  WRITER_COUNT: 1;
  CHUNK_COUNT: 4;
  FRAME_SLOTS: 3;
  FRAMES_PER_ROUND: 2;
  WORDS: 2;
  RESERVE: 2;
  MAX_CHUNKS: 2;
  DRAIN_DEPTH: 1;

-- PROTOCOL OPTIONS
-- HIDE_PARTIAL: a final word with fewer than 32 bytes is written but not
-- counted as committed, so only a reader that knows the link can read it.
-- START_BEFORE_POINTER: the writer may pass ENTRY_START before its pointer
-- becomes valid.
  HIDE_PARTIAL: true;
  START_BEFORE_POINTER: false;

-- PLANTED FAULTS
-- HOST_DESCRIPTOR_EARLY: the host writer sends its descriptor after its
-- first word, before its links are written.
-- FOLLOWER_DATA_FIRST: the punt follower reads a chunk's words before its
-- link, with closed reads.
-- FOLLOWER_WAITS_FOR_RING: a punt head that finds the ring without room
-- waits for the host instead of going to the drain.
  HOST_DESCRIPTOR_EARLY: false;
  FOLLOWER_DATA_FIRST: false;
  FOLLOWER_WAITS_FOR_RING: false;

type
  Writer: scalarset(WRITER_COUNT);
  Chunk: scalarset(CHUNK_COUNT);
  Frame: scalarset(FRAME_SLOTS);
  Word: 0..WORDS-1;
  WordCount: 0..WORDS;
  Index: 0..MAX_CHUNKS-1;
  Count: 0..CHUNK_COUNT;
  Reserve: 0..RESERVE;
  Rank: 0..FRAME_SLOTS-1;
  DrainCount: 0..DRAIN_DEPTH;
  Budget: 0..FRAMES_PER_ROUND;
  DrainSlot: 0..DRAIN_DEPTH-1;

  -- BUFFER CONTENTS
  -- Stale is anything not written for the frame that holds the chunk now,
  -- whether never written or left by an earlier frame.
  DataWord: enum {Stale, Full, Partial};

  LinkKind: enum {LinkStale, LinkNext, LinkLast};
  LinkEntry: record
    kind: LinkKind;
    next: Chunk;
    words: WordCount;
  end;

  ChunkState: record
    free: boolean;       -- in the free FIFO
    owner: Frame;        -- frame that holds the chunk
    index: Index;        -- its place in that frame
    data: array [Word] of DataWord;
    link: LinkEntry;
  end;

  Pointer: record
    valid: boolean;
    started: boolean;    -- start_valid given
    chunk: Chunk;
    committed: WordCount;
  end;

  FrameSlot: record
    used: boolean;
    host: boolean;       -- written by the host writer, no rank
    writer: Writer;
    rank: Rank;          -- age among the live frames of its writer, 0 oldest
    taken: boolean;      -- a reader has taken the frame
    overtaken: boolean;  -- a younger frame of its writer has started at egress
  end;

  -- WRITER
  Admit: enum {AdmitNone, AdmitOk, AdmitRefused};
  WriterPhase: enum {WIdle, WAdmit, WHead, WHold, WWrite, WBetween, WNeedChunk, WLinkNext, WLinkLast};
  WriterState: record
    phase: WriterPhase;
    admit: Admit;
    frame: Frame;
    reserve: Reserve;
    chunk: Chunk;
    index: Index;
    word: WordCount;     -- WHold, WWrite: word in hand; WBetween: words written
    next: Chunk;
    final: boolean;      -- the word in hand ends the frame
    done: boolean;       -- write_done seen for the word in hand
  end;

  -- HOST WRITER
  -- It has no pointer-table entry, because no reader sees its chain before
  -- the descriptor, which follows the last link.
  HostPhase: enum {HIdle, HAlloc, HWrite, HLinkNext, HLinkLast, HDescriptor};
  HostState: record
    phase: HostPhase;
    frame: Frame;
    head: Chunk;
    chunks: 1..MAX_CHUNKS;   -- chunks of the frame, reserved exactly
    reserve: Reserve;
    chunk: Chunk;
    index: Index;
    word: WordCount;         -- words written into the chunk
    last_words: 1..WORDS;    -- words in the last chunk
    next: Chunk;
    sent: boolean;           -- descriptor sent
  end;

  -- ENGINE
  EnginePhase: enum {EIdle, EOpen, EOutput, EDecided};
  Destination: enum {ToEgress, ToDrain, ToPunt};
  EngineState: record
    phase: EnginePhase;
    frame: Frame;
    head: Chunk;
    destination: Destination;
    ended: boolean;
  end;

  Descriptor: record
    frame: Frame;
    head: Chunk;
  end;

  -- READERS
  ReaderPhase: enum {RIdle, RChoose, RData, RLink};
  ReaderState: record
    phase: ReaderPhase;
    frame: Frame;
    chunk: Chunk;
    index: Index;
    word: WordCount;     -- next data word to read
    open: boolean;       -- link of the chunk not read yet
    words: WordCount;    -- words in the chunk, once the link is known
    last: boolean;
    next: Chunk;
  end;

  -- PUNT FOLLOWER
  -- It reads each chunk's link first, then the chunk's words with closed
  -- reads, and frees the chunk.
  FollowerPhase: enum {FIdle, FLink, FData};
  FollowerState: record
    phase: FollowerPhase;
    frame: Frame;
    chunk: Chunk;
    index: Index;
    word: WordCount;
    words: WordCount;
    linked: boolean;     -- the chunk's link is read
    last: boolean;
    next: Chunk;
  end;

  DrainPhase: enum {DIdle, DLink};
  DrainState: record
    phase: DrainPhase;
    frame: Frame;
    chunk: Chunk;
    index: Index;
  end;

var
  chunks: array [Chunk] of ChunkState;
  free_count: Count;
  reserved: Count;
  pointers: array [Writer] of Pointer;
  frames: array [Frame] of FrameSlot;
  writers: array [Writer] of WriterState;
  budget: array [Writer] of Budget;
  engines: array [Writer] of EngineState;
  egress_queue_full: boolean;
  egress_queue: Descriptor;
  drain_count: DrainCount;
  drain_queue: array [DrainSlot] of Descriptor;
  egress: ReaderState;
  drain: DrainState;
  host: HostState;
  host_budget: 0..1;
  punt_queue_full: boolean;
  punt_queue: Descriptor;
  follower: FollowerState;
  ring_frames: 0..1;       -- the punt ring has room for one frame
  host_stopped: boolean;   -- the host reads no punted frame in this round

-- HELPERS
function IsCurrent(c: Chunk): boolean;
begin
  return exists w: Writer do pointers[w].valid & pointers[w].chunk = c endexists;
end;

function Committed(c: Chunk): WordCount;
begin
  for w: Writer do
    if pointers[w].valid & pointers[w].chunk = c then
      return pointers[w].committed;
    endif;
  endfor;
  return 0;
end;

function FreeChunks(): Count;
var n: Count;
begin
  n := 0;
  for c: Chunk do if chunks[c].free then n := n + 1; endif; endfor;
  return n;
end;

function OpenReservations(): Count;
var n: Count;
begin
  n := 0;
  for w: Writer do
    if writers[w].admit = AdmitOk then n := n + RESERVE; endif;
    n := n + writers[w].reserve;
  endfor;
  n := n + host.reserve;
  return n;
end;

function Quiet(): boolean;
begin
  return (forall w: Writer do writers[w].phase = WIdle & engines[w].phase = EIdle endforall)
       & !egress_queue_full & drain_count = 0
       & egress.phase = RIdle & drain.phase = DIdle
       & host.phase = HIdle & !punt_queue_full & follower.phase = FIdle;
end;

procedure ClearHost();
begin
  host.phase := HIdle;
  host.reserve := 0;
  host.sent := false;
  undefine host.frame;
  undefine host.head;
  undefine host.chunks;
  undefine host.chunk;
  undefine host.index;
  undefine host.word;
  undefine host.last_words;
  undefine host.next;
end;

procedure ClearFollower();
begin
  follower.phase := FIdle;
  follower.linked := false;
  follower.last := false;
  undefine follower.frame;
  undefine follower.chunk;
  undefine follower.index;
  undefine follower.word;
  undefine follower.words;
  undefine follower.next;
end;

procedure ClearWriter(w: Writer);
begin
  writers[w].phase := WIdle;
  writers[w].admit := AdmitNone;
  writers[w].reserve := 0;
  writers[w].final := false;
  writers[w].done := false;
  undefine writers[w].frame;
  undefine writers[w].chunk;
  undefine writers[w].index;
  undefine writers[w].word;
  undefine writers[w].next;
end;

procedure ClearPointer(w: Writer);
begin
  pointers[w].valid := false;
  pointers[w].started := false;
  undefine pointers[w].chunk;
  undefine pointers[w].committed;
end;

procedure ClearEngine(w: Writer);
begin
  engines[w].phase := EIdle;
  engines[w].ended := false;
  undefine engines[w].frame;
  undefine engines[w].head;
  undefine engines[w].destination;
end;

procedure ClearEgress();
begin
  egress.phase := RIdle;
  egress.open := false;
  egress.last := false;
  undefine egress.frame;
  undefine egress.chunk;
  undefine egress.index;
  undefine egress.word;
  undefine egress.words;
  undefine egress.next;
end;

procedure ClearDrain();
begin
  drain.phase := DIdle;
  undefine drain.frame;
  undefine drain.chunk;
  undefine drain.index;
end;

-- FRAME SLOTS
procedure OpenFrame(w: Writer);
var found: boolean; age: 0..FRAME_SLOTS;
begin
  age := 0;
  for g: Frame do
    if frames[g].used & !frames[g].host & frames[g].writer = w then age := age + 1; endif;
  endfor;
  found := false;
  for f: Frame do
    if !found & !frames[f].used then
      found := true;
      frames[f].used := true;
      frames[f].host := false;
      frames[f].writer := w;
      frames[f].rank := age;
      frames[f].taken := false;
      frames[f].overtaken := false;
      writers[w].frame := f;
    endif;
  endfor;
  assert found "no frame slot for an admitted frame";
end;

procedure OpenHostFrame();
var found: boolean;
begin
  found := false;
  for f: Frame do
    if !found & !frames[f].used then
      found := true;
      frames[f].used := true;
      frames[f].host := true;
      frames[f].taken := false;
      frames[f].overtaken := false;
      undefine frames[f].writer;
      undefine frames[f].rank;
      host.frame := f;
    endif;
  endfor;
  assert found "no frame slot for an injected frame";
end;

procedure CloseFrame(f: Frame);
begin
  if !frames[f].host then
    for g: Frame do
      if frames[g].used & !frames[g].host & frames[g].writer = frames[f].writer & frames[g].rank > frames[f].rank then
        frames[g].rank := frames[g].rank - 1;
      endif;
    endfor;
  endif;
  frames[f].used := false;
  frames[f].host := false;
  frames[f].taken := false;
  frames[f].overtaken := false;
  undefine frames[f].writer;
  undefine frames[f].rank;
end;

-- FREE LIST
procedure Allocate(w: Writer; c: Chunk);
begin
  assert chunks[c].free "allocation of a chunk that is not free";
  assert writers[w].reserve > 0 "allocation beyond the reservation";
  assert !IsCurrent(c) "allocation of a current chunk";
  chunks[c].free := false;
  chunks[c].owner := writers[w].frame;
  chunks[c].index := (writers[w].phase = WHead ? 0 : writers[w].index + 1);
  free_count := free_count - 1;
  reserved := reserved - 1;
  writers[w].reserve := writers[w].reserve - 1;
end;

procedure Free(f: Frame; c: Chunk);
begin
  assert !chunks[c].free "double free";
  assert chunks[c].owner = f "free by a reader that does not hold the chunk";
  assert !IsCurrent(c) "free of a current chunk";
  chunks[c].free := true;
  undefine chunks[c].owner;
  undefine chunks[c].index;
  free_count := free_count + 1;

  -- the RAMs keep this frame's words and link, stale for the next owner
  for i: Word do chunks[c].data[i] := Stale; endfor;
  chunks[c].link.kind := LinkStale;
  undefine chunks[c].link.next;
  undefine chunks[c].link.words;
end;

procedure Release(w: Writer);
begin
  reserved := reserved - writers[w].reserve;
  writers[w].reserve := 0;
end;

-- ENGINE MESSAGES
procedure EngineStart(w: Writer; f: Frame; h: Chunk);
begin
  assert engines[w].phase = EIdle "ENTRY_START while the engine holds a frame";
  engines[w].phase := EOpen;
  engines[w].frame := f;
  engines[w].head := h;
  engines[w].ended := false;
end;

procedure EngineEnd(w: Writer);
begin
  assert engines[w].phase = EOpen | engines[w].phase = EDecided "ENTRY_END outside a frame";
  if engines[w].phase = EDecided then
    ClearEngine(w);
  else
    engines[w].ended := true;
  endif;
end;

-- The engine takes no entry while a decision waits for its output, and no
-- ENTRY_START before the decision on the frame that has ended.
function HeadReady(w: Writer): boolean;
begin
  return engines[w].phase != EOutput & !(engines[w].phase = EOpen & engines[w].ended);
end;

-- STORE
procedure StoreWrite(w: Writer);
var c: Chunk; i: Word;
begin
  c := writers[w].chunk;
  i := writers[w].word;
  assert !chunks[c].free & chunks[c].owner = writers[w].frame "write to a chunk the frame does not hold";
  assert chunks[c].index = writers[w].index "write to the wrong place in the chain";
  assert chunks[c].data[i] = Stale "second write of a buffer word";
  chunks[c].data[i] := (writers[w].final ? Partial : Full);

  -- commit in the cycle of the RAM write
  assert pointers[w].valid & pointers[w].chunk = c "commit to a pointer that does not name the chunk";
  if !(HIDE_PARTIAL & writers[w].final) then
    assert pointers[w].committed = i "commit out of order";
    pointers[w].committed := i + 1;
  endif;
end;

procedure StoreLink(w: Writer; last: boolean);
var c: Chunk;
begin
  c := writers[w].chunk;
  assert !chunks[c].free & chunks[c].owner = writers[w].frame "link of a chunk the frame does not hold";
  assert pointers[w].valid & pointers[w].chunk = c "link of a chunk that is not current";
  assert chunks[c].link.kind = LinkStale "second write of a link entry";
  if last then
    chunks[c].link.kind := LinkLast;
    chunks[c].link.words := writers[w].word;
    undefine chunks[c].link.next;
    ClearPointer(w);
  else
    chunks[c].link.kind := LinkNext;
    chunks[c].link.next := writers[w].next;
    chunks[c].link.words := WORDS;
    pointers[w].chunk := writers[w].next;
    pointers[w].committed := 0;
  endif;
end;

-- STARTSTATE
startstate
begin
  for c: Chunk do
    chunks[c].free := true;
    undefine chunks[c].owner;
    undefine chunks[c].index;
    for i: Word do chunks[c].data[i] := Stale; endfor;
    chunks[c].link.kind := LinkStale;
    undefine chunks[c].link.next;
    undefine chunks[c].link.words;
    endfor;
  free_count := CHUNK_COUNT;
  reserved := 0;
  for f: Frame do
    frames[f].used := false;
    frames[f].host := false;
    frames[f].taken := false;
    frames[f].overtaken := false;
    undefine frames[f].writer;
    undefine frames[f].rank;
  endfor;
  ClearHost();
  host_budget := 1;
  punt_queue_full := false;
  undefine punt_queue;
  ClearFollower();
  ring_frames := 0;
  host_stopped := false;
  for w: Writer do
    budget[w] := FRAMES_PER_ROUND;
    ClearWriter(w);
    ClearPointer(w);
    ClearEngine(w);
  endfor;
  egress_queue_full := false;
  undefine egress_queue;
  drain_count := 0;
  for s: DrainSlot do undefine drain_queue[s]; endfor;
  ClearEgress();
  ClearDrain();
end;

-- WRITERS
ruleset w: Writer do

  -- the free list answers admit_request at once, and admit_done follows
  rule "frame arrives"
    writers[w].phase = WIdle & budget[w] > 0 & (exists f: Frame do !frames[f].used endexists)
  ==>
  begin
    budget[w] := budget[w] - 1;
    OpenFrame(w);
    writers[w].phase := WAdmit;
    if free_count - reserved >= RESERVE then
      reserved := reserved + RESERVE;
      writers[w].admit := AdmitOk;
    else
      writers[w].admit := AdmitRefused;
    endif;
  end;

  rule "admit_done"
    writers[w].phase = WAdmit & (writers[w].admit = AdmitOk | writers[w].admit = AdmitRefused)
  ==>
  begin
    if writers[w].admit = AdmitRefused then
      CloseFrame(writers[w].frame);
      ClearWriter(w);
    else
      writers[w].admit := AdmitNone;
      writers[w].reserve := RESERVE;
      writers[w].phase := WHead;
    endif;
  end;

  -- A port reset or clock loss ends the open frame like an ENTRY_END with a
  -- bad status, so it needs a rule of its own only between admit_done and
  -- alloc_valid. There is no chain then, and the engine never saw the frame.
  -- The rule is enabled only while a chunk is free, so that it cannot hide a
  -- deadlock.
  rule "abort before the head chunk"
    writers[w].phase = WHead & FreeChunks() > 0
  ==>
  begin
    Release(w);
    CloseFrame(writers[w].frame);
    ClearWriter(w);
  end;

  -- head chunk, start_valid and ENTRY_START
  ruleset c: Chunk do
    rule "head chunk allocated"
      writers[w].phase = WHead & chunks[c].free & HeadReady(w)
    ==>
    begin
      Allocate(w, c);
      writers[w].chunk := c;
      writers[w].index := 0;
      writers[w].word := 0;
      writers[w].phase := WHold;
      if !START_BEFORE_POINTER then
        pointers[w].valid := true;
        pointers[w].started := true;
        pointers[w].chunk := c;
        pointers[w].committed := 0;
      endif;
      EngineStart(w, writers[w].frame, c);
    end;
  endruleset;

  rule "start_valid"
    START_BEFORE_POINTER & writers[w].phase != WIdle & writers[w].phase != WAdmit
    & writers[w].phase != WHead & !pointers[w].started
  ==>
  begin
    pointers[w].valid := true;
    pointers[w].started := true;
    pointers[w].chunk := writers[w].chunk;
    pointers[w].committed := 0;
  end;

  -- the word in hand fills up
  rule "word full"
    writers[w].phase = WHold & HeadReady(w) & pointers[w].started
  ==>
  begin
    writers[w].final := false;
    writers[w].done := false;
    writers[w].phase := WWrite;
  end;

  -- ENTRY_END with part of a word in hand, or an abort that flushes it
  -- with its unused bytes zero
  rule "frame ends in a word"
    writers[w].phase = WHold & HeadReady(w) & pointers[w].started
  ==>
  begin
    EngineEnd(w);
    writers[w].final := true;
    writers[w].done := false;
    writers[w].phase := WWrite;
  end;

  rule "write"
    writers[w].phase = WWrite & !writers[w].done
  ==>
  begin
    StoreWrite(w);
    writers[w].done := true;
  end;

  rule "write_done"
    writers[w].phase = WWrite & writers[w].done
  ==>
  begin
    writers[w].done := false;
    writers[w].word := writers[w].word + 1;
    if writers[w].final then
      writers[w].phase := WLinkLast;
    else
      writers[w].phase := WBetween;
    endif;
    writers[w].final := false;
  end;

  rule "next bytes"
    writers[w].phase = WBetween & writers[w].word < WORDS & HeadReady(w)
  ==>
  begin
    writers[w].phase := WHold;
  end;

  -- The first byte of the next chunk is in hand and alloc_valid is raised.
  -- An abort from here on waits for the chunk and flushes that byte into it.
  rule "byte for the next chunk"
    writers[w].phase = WBetween & writers[w].word = WORDS
    & writers[w].index < MAX_CHUNKS - 1 & HeadReady(w)
  ==>
  begin
    writers[w].phase := WNeedChunk;
  end;

  ruleset c: Chunk do
    rule "next chunk allocated"
      writers[w].phase = WNeedChunk & chunks[c].free
    ==>
    begin
      Allocate(w, c);
      writers[w].next := c;
      writers[w].phase := WLinkNext;
    end;
  endruleset;

  -- ENTRY_END after a full word, or an abort between words
  rule "frame ends after a word"
    writers[w].phase = WBetween & HeadReady(w)
  ==>
  begin
    EngineEnd(w);
    writers[w].phase := WLinkLast;
  end;

  rule "link to the next chunk"
    writers[w].phase = WLinkNext
  ==>
  begin
    StoreLink(w, false);
    writers[w].chunk := writers[w].next;
    undefine writers[w].next;
    writers[w].index := writers[w].index + 1;
    writers[w].word := 0;
    writers[w].phase := WHold;
  end;

  rule "last link"
    writers[w].phase = WLinkLast
  ==>
  begin
    assert writers[w].word > 0 "last link of an empty chunk";
    StoreLink(w, true);
    Release(w);
    ClearWriter(w);
  end;

endruleset;

-- ENGINES
ruleset w: Writer do

  rule "engine forwards"
    engines[w].phase = EOpen
  ==>
  begin
    engines[w].phase := EOutput;
    engines[w].destination := ToEgress;
  end;

  rule "engine drops"
    engines[w].phase = EOpen
  ==>
  begin
    engines[w].phase := EOutput;
    engines[w].destination := ToDrain;
  end;

  rule "engine punts"
    engines[w].phase = EOpen
  ==>
  begin
    engines[w].phase := EOutput;
    engines[w].destination := ToPunt;
  end;

  -- the punt queue has one place here; a full queue sends the head to the
  -- drain, counted as punt full
  rule "punt queued"
    engines[w].phase = EOutput & engines[w].destination = ToPunt & !punt_queue_full
  ==>
  begin
    punt_queue_full := true;
    punt_queue.frame := engines[w].frame;
    punt_queue.head := engines[w].head;
    if engines[w].ended then ClearEngine(w); else engines[w].phase := EDecided; endif;
  end;

  -- egress_port takes the descriptor into its queue
  rule "descriptor queued"
    engines[w].phase = EOutput & engines[w].destination = ToEgress & !egress_queue_full
  ==>
  begin
    egress_queue_full := true;
    egress_queue.frame := engines[w].frame;
    egress_queue.head := engines[w].head;
    if engines[w].ended then ClearEngine(w); else engines[w].phase := EDecided; endif;
  end;

  -- queue full or over its limit, a drop by the engine, or a punt that is
  -- policed or finds the punt queue full
  rule "head to the drain"
    engines[w].phase = EOutput & drain_count < DRAIN_DEPTH
  ==>
  begin
    drain_queue[drain_count].frame := engines[w].frame;
    drain_queue[drain_count].head := engines[w].head;
    drain_count := drain_count + 1;
    if engines[w].ended then ClearEngine(w); else engines[w].phase := EDecided; endif;
  end;

endruleset;

-- EGRESS READER
rule "egress takes a frame"
  egress.phase = RIdle & egress_queue_full
==>
var f: Frame;
begin
  f := egress_queue.frame;
  assert frames[f].used & !frames[f].taken "descriptor of a frame that is gone or taken";
  if !frames[f].host then
    assert !frames[f].overtaken "frames of one port leave out of order";
    for g: Frame do
      if frames[g].used & !frames[g].host & frames[g].writer = frames[f].writer & frames[g].rank < frames[f].rank then
        frames[g].overtaken := true;
      endif;
    endfor;
  endif;
  frames[f].taken := true;
  egress.frame := f;
  egress.chunk := egress_queue.head;
  egress.index := 0;
  egress.word := 0;
  egress.open := true;
  egress.last := false;
  undefine egress.words;
  undefine egress.next;
  egress.phase := RChoose;
  egress_queue_full := false;
  undefine egress_queue;
end;

rule "egress asks for a data word"
  egress.phase = RChoose & egress.word < (egress.open ? WORDS : egress.words)
==>
begin
  egress.phase := RData;
end;

rule "egress asks for the link"
  egress.phase = RChoose & egress.open & egress.word = WORDS
==>
begin
  egress.phase := RLink;
end;

-- store decides the held data request
rule "data read granted"
  egress.phase = RData
  & (egress.open -> (IsCurrent(egress.chunk) & Committed(egress.chunk) > egress.word))
==>
var d: DataWord;
begin
  assert !chunks[egress.chunk].free & chunks[egress.chunk].owner = egress.frame "read of a chunk the reader does not hold";
  assert chunks[egress.chunk].index = egress.index "read of the wrong place in the chain";
  d := chunks[egress.chunk].data[egress.word];
  assert d != Stale "read of a word not written for the frame";
  assert egress.open -> d = Full "read of a partial word as a full one";
  egress.word := egress.word + 1;
  egress.phase := RChoose;
end;

rule "read_closed"
  egress.phase = RData & egress.open & !IsCurrent(egress.chunk)
==>
begin
  egress.phase := RLink;
end;

rule "egress link read granted"
  egress.phase = RLink & !IsCurrent(egress.chunk)
==>
var l: LinkEntry;
begin
  assert !chunks[egress.chunk].free & chunks[egress.chunk].owner = egress.frame "link read of a chunk the reader does not hold";
  l := chunks[egress.chunk].link;
  assert l.kind = LinkNext | l.kind = LinkLast "link read of an entry not written for the frame";
  assert chunks[egress.chunk].index = egress.index "link read of the wrong place in the chain";
  assert egress.word <= l.words "data read beyond the chunk's bytes";
  egress.open := false;
  egress.words := l.words;
  egress.last := l.kind = LinkLast;
  if l.kind = LinkNext then egress.next := l.next; endif;
  egress.phase := RChoose;
end;

rule "egress frees a chunk"
  egress.phase = RChoose & !egress.open & egress.word = egress.words
==>
begin
  Free(egress.frame, egress.chunk);
  if egress.last then
    CloseFrame(egress.frame);
    ClearEgress();
  else
    assert egress.index < MAX_CHUNKS - 1 "chain longer than a frame";
    egress.chunk := egress.next;
    undefine egress.next;
    egress.index := egress.index + 1;
    egress.word := 0;
    egress.open := true;
    undefine egress.words;
  endif;
end;

-- HOST WRITER
-- A committed descriptor asks admission for exactly its chunks and waits
-- while it is refused.
ruleset n: 1..MAX_CHUNKS do
  ruleset last: 1..WORDS do
    rule "host writer admitted"
      host.phase = HIdle & host_budget > 0 & free_count - reserved >= n
      & (exists f: Frame do !frames[f].used endexists)
    ==>
    begin
      host_budget := host_budget - 1;
      OpenHostFrame();
      reserved := reserved + n;
      host.reserve := n;
      host.chunks := n;
      host.last_words := last;
      host.index := 0;
      host.sent := false;
      host.phase := HAlloc;
    end;
  endruleset;
endruleset;

function HostWords(): WordCount;
begin
  return (host.index = host.chunks - 1 ? host.last_words : WORDS);
end;

procedure HostAllocate(c: Chunk);
begin
  assert chunks[c].free "allocation of a chunk that is not free";
  assert host.reserve > 0 "host allocation beyond the reservation";
  assert !IsCurrent(c) "allocation of a current chunk";
  chunks[c].free := false;
  chunks[c].owner := host.frame;
  free_count := free_count - 1;
  reserved := reserved - 1;
  host.reserve := host.reserve - 1;
end;

ruleset c: Chunk do
  rule "host head chunk allocated"
    host.phase = HAlloc & chunks[c].free
  ==>
  begin
    HostAllocate(c);
    chunks[c].index := 0;
    host.head := c;
    host.chunk := c;
    host.word := 0;
    host.phase := HWrite;
  end;

  rule "host next chunk allocated"
    host.phase = HLinkNext & isundefined(host.next) & chunks[c].free
  ==>
  begin
    HostAllocate(c);
    chunks[c].index := host.index + 1;
    host.next := c;
  end;
endruleset;

rule "host word written"
  host.phase = HWrite & host.word < HostWords()
==>
var c: Chunk;
begin
  c := host.chunk;
  assert !chunks[c].free & chunks[c].owner = host.frame "host write to a chunk the frame does not hold";
  assert chunks[c].data[host.word] = Stale "second write of a buffer word";
  chunks[c].data[host.word] := Full;
  host.word := host.word + 1;
  if host.word = HostWords() then
    if host.index = host.chunks - 1 then
      host.phase := HLinkLast;
    else
      host.phase := HLinkNext;
    endif;
  endif;
end;

rule "host link to the next chunk"
  host.phase = HLinkNext & !isundefined(host.next)
==>
var c: Chunk;
begin
  c := host.chunk;
  assert chunks[c].link.kind = LinkStale "second write of a link entry";
  chunks[c].link.kind := LinkNext;
  chunks[c].link.next := host.next;
  chunks[c].link.words := WORDS;
  host.chunk := host.next;
  undefine host.next;
  host.index := host.index + 1;
  host.word := 0;
  host.phase := HWrite;
end;

rule "host last link"
  host.phase = HLinkLast
==>
var c: Chunk;
begin
  c := host.chunk;
  assert chunks[c].link.kind = LinkStale "second write of a link entry";
  chunks[c].link.kind := LinkLast;
  chunks[c].link.words := host.word;
  undefine chunks[c].link.next;
  assert host.reserve = 0 "host reservation left after its last chunk";
  if host.sent then
    ClearHost();
  else
    host.phase := HDescriptor;
  endif;
end;

-- the raw descriptor takes the egress queue, at the lowest priority of the
-- crossbar; with the planted fault it goes after the first word
rule "host descriptor"
  !host.sent & !egress_queue_full
  & (host.phase = HDescriptor
     | (HOST_DESCRIPTOR_EARLY & host.phase != HIdle & host.phase != HAlloc
        & !(host.phase = HWrite & host.index = 0 & host.word = 0)))
==>
begin
  egress_queue_full := true;
  egress_queue.frame := host.frame;
  egress_queue.head := host.head;
  host.sent := true;
  if host.phase = HDescriptor then ClearHost(); endif;
end;

-- PUNT FOLLOWER
-- A copy starts only with room in the ring, otherwise the head goes to the
-- drain and is counted as ring full.
rule "follower takes a head"
  follower.phase = FIdle & punt_queue_full & ring_frames = 0
==>
var f: Frame;
begin
  f := punt_queue.frame;
  assert frames[f].used & !frames[f].taken "punt head of a frame that is gone or taken";
  frames[f].taken := true;
  follower.frame := f;
  follower.chunk := punt_queue.head;
  follower.index := 0;
  follower.word := 0;
  follower.linked := false;
  follower.last := false;
  follower.phase := (FOLLOWER_DATA_FIRST ? FData : FLink);
  follower.words := WORDS;
  punt_queue_full := false;
  undefine punt_queue;
end;

rule "punt head to the drain, ring full"
  !FOLLOWER_WAITS_FOR_RING & follower.phase = FIdle & punt_queue_full & ring_frames > 0
  & drain_count < DRAIN_DEPTH
==>
begin
  drain_queue[drain_count] := punt_queue;
  drain_count := drain_count + 1;
  punt_queue_full := false;
  undefine punt_queue;
end;

rule "follower link read granted"
  follower.phase = FLink & !IsCurrent(follower.chunk)
==>
var l: LinkEntry;
begin
  assert !chunks[follower.chunk].free & chunks[follower.chunk].owner = follower.frame "follower read of a chunk it does not hold";
  l := chunks[follower.chunk].link;
  assert l.kind = LinkNext | l.kind = LinkLast "follower read of a link not written for the frame";
  assert chunks[follower.chunk].index = follower.index "follower read of the wrong place in the chain";
  assert follower.word <= l.words "follower read beyond the chunk's bytes";
  follower.linked := true;
  follower.words := l.words;
  follower.last := l.kind = LinkLast;
  if l.kind = LinkNext then follower.next := l.next; endif;
  follower.phase := FData;
end;

-- closed data reads, never held by the scoreboard
rule "follower data read"
  follower.phase = FData & follower.word < follower.words
==>
var d: DataWord;
begin
  assert !chunks[follower.chunk].free & chunks[follower.chunk].owner = follower.frame "follower read of a chunk it does not hold";
  assert chunks[follower.chunk].index = follower.index "follower read of the wrong place in the chain";
  d := chunks[follower.chunk].data[follower.word];
  assert d != Stale "follower read of a word not written for the frame";
  follower.word := follower.word + 1;
end;

rule "follower reads the link after the words"
  follower.phase = FData & !follower.linked & follower.word = follower.words
==>
begin
  follower.phase := FLink;
end;

rule "follower frees a chunk"
  follower.phase = FData & follower.linked & follower.word = follower.words
==>
begin
  Free(follower.frame, follower.chunk);
  if follower.last then
    CloseFrame(follower.frame);
    ClearFollower();
    ring_frames := 1;
  else
    assert follower.index < MAX_CHUNKS - 1 "chain longer than a frame";
    follower.chunk := follower.next;
    undefine follower.next;
    follower.index := follower.index + 1;
    follower.word := 0;
    follower.linked := false;
    follower.words := WORDS;
    follower.phase := (FOLLOWER_DATA_FIRST ? FData : FLink);
  endif;
end;

rule "host releases a punted frame"
  ring_frames > 0 & !host_stopped
==>
begin
  ring_frames := 0;
end;

-- DRAIN READER
rule "drain takes a head"
  drain.phase = DIdle & drain_count > 0
==>
var f: Frame;
begin
  f := drain_queue[0].frame;
  assert frames[f].used & !frames[f].taken "drain head of a frame that is gone or taken";
  frames[f].taken := true;
  drain.frame := f;
  drain.chunk := drain_queue[0].head;
  drain.index := 0;
  drain.phase := DLink;
  for s: DrainSlot do
    if s < DRAIN_DEPTH - 1 then
      drain_queue[s] := drain_queue[s + 1];
    endif;
  endfor;
  undefine drain_queue[DRAIN_DEPTH - 1];
  drain_count := drain_count - 1;
end;

rule "drain link read granted"
  drain.phase = DLink & !IsCurrent(drain.chunk)
==>
var l: LinkEntry; c: Chunk;
begin
  assert !chunks[drain.chunk].free & chunks[drain.chunk].owner = drain.frame "drain read of a chunk it does not hold";
  l := chunks[drain.chunk].link;
  assert l.kind = LinkNext | l.kind = LinkLast "drain read of an entry not written for the frame";
  assert chunks[drain.chunk].index = drain.index "drain read of the wrong place in the chain";
  c := drain.chunk;
  Free(drain.frame, c);
  if l.kind = LinkLast then
    CloseFrame(drain.frame);
    ClearDrain();
  else
    assert drain.index < MAX_CHUNKS - 1 "chain longer than a frame";
    drain.chunk := l.next;
    drain.index := drain.index + 1;
  endif;
end;

-- OWNERSHIP
invariant "free count matches the free FIFO"
  free_count = FreeChunks()
  & (forall c: Chunk do chunks[c].free -> isundefined(chunks[c].owner) endforall);

invariant "reservations add up and are covered by free chunks"
  reserved = OpenReservations() & reserved <= free_count;

invariant "every held chunk belongs to a live frame"
  forall c: Chunk do !chunks[c].free -> frames[chunks[c].owner].used endforall;

invariant "current chunk held by the writer's open frame"
  forall w: Writer do pointers[w].valid ->
    (!chunks[pointers[w].chunk].free & writers[w].phase != WIdle
     & chunks[pointers[w].chunk].owner = writers[w].frame) endforall;

invariant "reader chunk held by the reader's frame"
  (follower.phase != FIdle -> (!chunks[follower.chunk].free & chunks[follower.chunk].owner = follower.frame))
  & (egress.phase != RIdle -> (!chunks[egress.chunk].free & chunks[egress.chunk].owner = egress.frame))
  & (drain.phase != DIdle -> (!chunks[drain.chunk].free & chunks[drain.chunk].owner = drain.frame));

invariant "committed words are full words of the frame"
  forall w: Writer do pointers[w].valid ->
    forall i: Word do i < pointers[w].committed ->
      chunks[pointers[w].chunk].data[i] = Full endforall endforall;

invariant "no leak when quiet"
  Quiet() -> (free_count = CHUNK_COUNT & reserved = 0
              & (forall c: Chunk do chunks[c].free endforall)
              & (forall f: Frame do !frames[f].used endforall));

-- ROUNDS
-- Each writer sends a bounded number of frames and the next round starts
-- only when all is quiet, so a frame that can never be consumed leaves a
-- state with no rule enabled, which the deadlock check reports.
-- The host may stop reading the punt ring for a whole round.
rule "next round, host reading"
  Quiet() & (forall w: Writer do budget[w] = 0 endforall) & host_budget = 0
==>
begin
  for w: Writer do budget[w] := FRAMES_PER_ROUND; endfor;
  host_budget := 1;
  host_stopped := false;
end;

rule "next round, host stopped"
  Quiet() & (forall w: Writer do budget[w] = 0 endforall) & host_budget = 0
==>
begin
  for w: Writer do budget[w] := FRAMES_PER_ROUND; endfor;
  host_budget := 1;
  host_stopped := true;
end;
