-- SIZES
const
  CHUNK_COUNT: 4;
  RESERVE: 2;
  FRAMES_PER_ROUND: 2;
  WORDS: 2;
  MAX_CHUNKS: 2;

-- PIPELINE OPTIONS
-- SQUASH_ON_GRANT: a grant or read_closed clears the reader's capture and
-- compare stages, so the next request waits for its own compare.
-- SNAPSHOT_MAY_BE_OLD: the capture stage takes pointers from a shadow copy
-- that may lag the table by any number of cycles.
-- MOVE_DELAY: the pointer moves one cycle after the link write, overriding
-- any other update of the entry in that cycle.
-- WRITE_GUARD: no data read is granted for the word written in the cycle.
-- HIDE_PARTIAL: a partial final word is written but not committed.
  SQUASH_ON_GRANT: true;
  CHECK_REQUEST_ID: true;
  SNAPSHOT_MAY_BE_OLD: false;
  MOVE_DELAY: false;
  WRITE_GUARD: true;
  HIDE_PARTIAL: true;

type
  Writer: 0..1;
  Chunk: 0..CHUNK_COUNT-1;
  Word: 0..WORDS-1;
  WordCount: 0..WORDS;
  Index: 0..MAX_CHUNKS-1;
  Choice: 0..2;
  Count: 0..CHUNK_COUNT;
  Reserve: 0..RESERVE;
  Budget: 0..FRAMES_PER_ROUND;
  Bit: 0..1;

  -- BUFFER CONTENTS
  DataWord: enum {Stale, Full, Partial, Garbage};
  LinkKind: enum {LinkStale, LinkNext, LinkLast, LinkGarbage};
  LinkEntry: record
    kind: LinkKind;
    next: Chunk;
    words: WordCount;
  end;

  ChunkState: record
    free: boolean;
    owner: Writer;
    data: array [Word] of DataWord;
    link: LinkEntry;
  end;

  Pointer: record
    valid: boolean;
    chunk: Chunk;
    committed: WordCount;
  end;

  PendingMove: record
    valid: boolean;
    last: boolean;
    next: Chunk;
  end;

  -- WRITER
  WriterPhase: enum {WIdle, WHold, WWriteRequest, WWriteWait, WBetween, WLinkNext, WLinkLast};
  WriterState: record
    phase: WriterPhase;
    chunk: Chunk;
    index: Index;
    word: WordCount;     -- WHold, WWriteRequest, WWriteWait: word in hand; WBetween: words written
    next: Chunk;
    final: boolean;
    reserve: Reserve;
    descriptor: boolean; -- head not yet taken by the reader
    head: Chunk;
  end;

  -- buffer write, one cycle after write_ready
  WriteStage: record
    valid: boolean;
    writer: Writer;
    chunk: Chunk;
    word: Word;
    partial: boolean;
  end;

  -- READER AND ITS PIPELINE
  Result: enum {Eligible, Hold, Closed};
  Stage: record
    valid: boolean;
    id: boolean;
    result: Result;
  end;

  ReaderPhase: enum {RIdle, RRequest, RLinkWait, RFree};
  ReaderState: record
    phase: ReaderPhase;
    writer: Writer;
    chunk: Chunk;
    index: Index;
    link: boolean;       -- request is a link read
    word: WordCount;     -- data word requested or next to request
    open: boolean;
    id: boolean;         -- toggles with every new request
    words: WordCount;
    last: boolean;
    next: Chunk;
  end;

  ReadReturn: record
    valid: boolean;
    link: boolean;
    open: boolean;
    data: DataWord;
    entry: LinkEntry;
  end;

var
  chunks: array [Chunk] of ChunkState;
  pointers: array [Writer] of Pointer;
  shadow: array [Writer] of Pointer;
  moves: array [Writer] of PendingMove;
  writers: array [Writer] of WriterState;
  write_stage: WriteStage;
  reader: ReaderState;
  capture: Stage;
  compare: Stage;
  returned: ReadReturn;
  reserved: Count;
  budget: array [Writer] of Budget;

-- HELPERS
function Lowest(): Chunk;
begin
  for c: Chunk do
    if chunks[c].free then return c; endif;
  endfor;
  return 0;
end;

function FreeCount(): Count;
var n: Count;
begin
  n := 0;
  for c: Chunk do if chunks[c].free then n := n + 1; endif; endfor;
  return n;
end;

function Decide(table: array [Writer] of Pointer): Result;
var current: boolean; committed: WordCount;
begin
  current := false;
  committed := 0;
  for w: Writer do
    if table[w].valid & table[w].chunk = reader.chunk then
      current := true;
      committed := table[w].committed;
    endif;
  endfor;
  if reader.link then
    return (current ? Hold : Eligible);
  elsif !reader.open then
    return Eligible;
  elsif !current then
    return Closed;
  else
    return (committed > reader.word ? Eligible : Hold);
  endif;
end;

function Quiet(): boolean;
begin
  return (forall w: Writer do writers[w].phase = WIdle & !writers[w].descriptor endforall)
       & reader.phase = RIdle & !write_stage.valid & !returned.valid;
end;

function WordsInRam(c: Chunk): WordCount;
var n: WordCount;
begin
  n := 0;
  for i: Word do
    if chunks[c].data[i] = Full then n := n + 1; endif;
  endfor;
  return n;
end;

procedure ClearStage(var s: Stage);
begin
  s.valid := false;
  undefine s.id;
  undefine s.result;
end;

procedure ClearWriter(w: Writer);
begin
  writers[w].phase := WIdle;
  writers[w].final := false;
  reserved := reserved - writers[w].reserve;
  writers[w].reserve := 0;
  undefine writers[w].chunk;
  undefine writers[w].index;
  undefine writers[w].word;
  undefine writers[w].next;
end;

procedure ClearReader();
begin
  reader.phase := RIdle;
  undefine reader.writer;
  undefine reader.chunk;
  undefine reader.index;
  undefine reader.link;
  undefine reader.word;
  undefine reader.open;
  undefine reader.id;
  undefine reader.words;
  undefine reader.last;
  undefine reader.next;
end;

procedure ClearReturn();
begin
  returned.valid := false;
  undefine returned.link;
  undefine returned.open;
  undefine returned.data;
  undefine returned.entry;
end;

procedure ClearMove(w: Writer);
begin
  moves[w].valid := false;
  undefine moves[w].last;
  undefine moves[w].next;
end;

procedure ClearPointer(var p: Pointer);
begin
  p.valid := false;
  undefine p.chunk;
  undefine p.committed;
end;

procedure Allocate(w: Writer; c: Chunk);
begin
  assert chunks[c].free "allocation of a chunk that is not free";
  assert writers[w].reserve > 0 "allocation beyond the reservation";
  writers[w].reserve := writers[w].reserve - 1;
  reserved := reserved - 1;
  chunks[c].free := false;
  chunks[c].owner := w;
end;

procedure Free(c: Chunk);
begin
  assert !chunks[c].free "double free";
  assert !(exists w: Writer do pointers[w].valid & pointers[w].chunk = c endexists) "free of a current chunk";
  chunks[c].free := true;
  undefine chunks[c].owner;
  for i: Word do chunks[c].data[i] := Stale; endfor;
  chunks[c].link.kind := LinkStale;
  undefine chunks[c].link.next;
  undefine chunks[c].link.words;
end;

-- STARTSTATE
startstate
begin
  for c: Chunk do
    chunks[c].free := true;
    undefine chunks[c].owner;
    for i: Word do chunks[c].data[i] := Stale; endfor;
    chunks[c].link.kind := LinkStale;
    undefine chunks[c].link.next;
    undefine chunks[c].link.words;
  endfor;
  reserved := 0;
  for w: Writer do
    writers[w].reserve := 0;
    budget[w] := FRAMES_PER_ROUND;
    ClearPointer(pointers[w]);
    ClearPointer(shadow[w]);
    ClearMove(w);
    ClearWriter(w);
    writers[w].descriptor := false;
    undefine writers[w].head;
  endfor;
  write_stage.valid := false;
  undefine write_stage.writer;
  undefine write_stage.chunk;
  undefine write_stage.word;
  undefine write_stage.partial;
  ClearReader();
  ClearStage(capture);
  ClearStage(compare);
  ClearReturn();
end;

-- ONE CORE CYCLE
-- input: bytes arriving at each writer (0 none, 1 more, 2 end of frame);
-- write_port, link_port: writer served when both ask; win: the reader wins
-- the read arbiter; take: descriptor the reader takes (2 none); refresh:
-- the shadow copy of the pointers is refreshed.
ruleset input0: Choice; input1: Choice; write_port: Bit; link_port: Bit;
        win: Bit; take: Choice; refresh: Bit do
rule "cycle"
  (write_port = 1 -> (writers[0].phase = WWriteRequest & writers[1].phase = WWriteRequest))
  & (link_port = 1 -> ((writers[0].phase = WLinkNext | writers[0].phase = WLinkLast)
                       & (writers[1].phase = WLinkNext | writers[1].phase = WLinkLast)))
  & (win = 0 -> (reader.phase = RRequest & compare.valid & compare.result = Eligible))
  & (take < 2 -> (reader.phase = RIdle & writers[take].descriptor))
  & (refresh = 1 -> SNAPSHOT_MAY_BE_OLD)
  & (input0 > 0 -> (writers[0].phase = WIdle | writers[0].phase = WHold | writers[0].phase = WBetween))
  & (input1 > 0 -> (writers[1].phase = WIdle | writers[1].phase = WHold | writers[1].phase = WBetween))
  & (input0 = 2 -> writers[0].phase != WIdle)
  & (input1 = 2 -> writers[1].phase != WIdle)
==>
var
  old_pointers: array [Writer] of Pointer;
  old_writers: array [Writer] of WriterState;
  old_stage: WriteStage;
  old_compare: Stage;
  old_returned: ReadReturn;
  input: array [Writer] of Choice;
  write_winner: Writer;
  write_request: boolean;
  link_winner: Writer;
  link_request: boolean;
  grant: boolean;
  closed: boolean;
  read_data: DataWord;
  read_entry: LinkEntry;
  c: Chunk;
  i: Word;
  new_request: boolean;
begin
  old_pointers := pointers;
  old_writers := writers;
  old_stage := write_stage;
  old_compare := compare;
  old_returned := returned;
  input[0] := input0;
  input[1] := input1;

  -- READ RETURN from last cycle's grant
  if old_returned.valid then
    if old_returned.link then
      assert old_returned.entry.kind != LinkGarbage "link read in the cycle of its write";
      assert old_returned.entry.kind != LinkStale "link read of an entry not written for the frame";
    else
      assert old_returned.data != Garbage "data read in the cycle of its write";
      assert old_returned.data != Stale "data read of a word not written for the frame";
      assert old_returned.open -> old_returned.data = Full "open read of a partial word";
    endif;
  endif;

  -- PORT ARBITRATION
  write_request := false;
  write_winner := write_port;
  if write_port = 0 then
    for w: Writer do
      if !write_request & old_writers[w].phase = WWriteRequest then
        write_request := true;
        write_winner := w;
      endif;
    endfor;
  else
    write_request := true;
  endif;
  link_request := false;
  link_winner := link_port;
  if link_port = 0 then
    for w: Writer do
      if !link_request & (old_writers[w].phase = WLinkNext | old_writers[w].phase = WLinkLast) then
        link_request := true;
        link_winner := w;
      endif;
    endfor;
  else
    link_request := true;
  endif;

  -- GRANT STAGE
  grant := false;
  closed := false;
  if reader.phase = RRequest & old_compare.valid then
    if old_compare.result = Eligible & win = 1 then
      if !(WRITE_GUARD & !reader.link & old_stage.valid
           & old_stage.chunk = reader.chunk & old_stage.word = reader.word) then
        assert CHECK_REQUEST_ID -> old_compare.id = reader.id "grant decided on an earlier request's compare";
        grant := true;
      endif;
    elsif old_compare.result = Closed then
      assert CHECK_REQUEST_ID -> old_compare.id = reader.id "read_closed decided on an earlier request's compare";
      closed := true;
    endif;
  endif;

  -- RAM READ, undefined when the other port writes the same address
  ClearReturn();
  if grant then
    assert !chunks[reader.chunk].free & chunks[reader.chunk].owner = reader.writer "read of a chunk the reader does not hold";
    returned.valid := true;
    returned.link := reader.link;
    if reader.link then
      read_entry := chunks[reader.chunk].link;
      if link_request & old_writers[link_winner].chunk = reader.chunk then
        read_entry.kind := LinkGarbage;
        undefine read_entry.next;
        undefine read_entry.words;
      endif;
      returned.entry := read_entry;
    else
      returned.open := reader.open;
      read_data := chunks[reader.chunk].data[reader.word];
      if old_stage.valid & old_stage.chunk = reader.chunk & old_stage.word = reader.word then
        read_data := Garbage;
      endif;
      returned.data := read_data;
    endif;
  endif;

  -- BUFFER WRITE AND COMMIT in one cycle
  if old_stage.valid then
    c := old_stage.chunk;
    i := old_stage.word;
    assert !chunks[c].free & chunks[c].owner = old_stage.writer "write to a chunk the writer does not hold";
    assert chunks[c].data[i] = Stale "second write of a buffer word";
    chunks[c].data[i] := (old_stage.partial ? Partial : Full);
    if !(HIDE_PARTIAL & old_stage.partial) then
      assert pointers[old_stage.writer].valid & pointers[old_stage.writer].chunk = c "commit to a pointer that does not name the chunk";
      assert pointers[old_stage.writer].committed = i "commit out of order";
      pointers[old_stage.writer].committed := i + 1;
    endif;
  endif;

  -- WRITE ACCEPTED, written next cycle
  write_stage.valid := false;
  undefine write_stage.writer;
  undefine write_stage.chunk;
  undefine write_stage.word;
  undefine write_stage.partial;
  if write_request then
    write_stage.valid := true;
    write_stage.writer := write_winner;
    write_stage.chunk := old_writers[write_winner].chunk;
    write_stage.word := old_writers[write_winner].word;
    write_stage.partial := old_writers[write_winner].final;
    writers[write_winner].phase := WWriteWait;
  endif;

  -- LINK WRITE AND POINTER MOVE in one cycle
  if link_request then
    c := old_writers[link_winner].chunk;
    assert !chunks[c].free & chunks[c].owner = link_winner "link of a chunk the writer does not hold";
    assert chunks[c].link.kind = LinkStale "second write of a link entry";
    if old_writers[link_winner].phase = WLinkLast then
      assert old_writers[link_winner].word > 0 "last link of an empty chunk";
      chunks[c].link.kind := LinkLast;
      chunks[c].link.words := old_writers[link_winner].word;
      undefine chunks[c].link.next;
      if MOVE_DELAY then
        moves[link_winner].valid := true;
        moves[link_winner].last := true;
      else
        ClearPointer(pointers[link_winner]);
      endif;
      ClearWriter(link_winner);
    else
      chunks[c].link.kind := LinkNext;
      chunks[c].link.next := old_writers[link_winner].next;
      chunks[c].link.words := WORDS;
      if MOVE_DELAY then
        moves[link_winner].valid := true;
        moves[link_winner].last := false;
        moves[link_winner].next := old_writers[link_winner].next;
      else
        pointers[link_winner].chunk := old_writers[link_winner].next;
        pointers[link_winner].committed := 0;
      endif;
      writers[link_winner].chunk := old_writers[link_winner].next;
      undefine writers[link_winner].next;
      writers[link_winner].index := old_writers[link_winner].index + 1;
      writers[link_winner].word := 0;
      writers[link_winner].phase := WHold;
    endif;
  endif;

  -- WRITERS
  for w: Writer do
    switch old_writers[w].phase
    case WIdle:
      -- admission, head chunk and start_valid; the head reaches the reader later
      if input[w] = 1 & budget[w] > 0 & !old_writers[w].descriptor & FreeCount() - reserved >= RESERVE then
        budget[w] := budget[w] - 1;
        reserved := reserved + RESERVE;
        writers[w].reserve := RESERVE;
        c := Lowest();
        Allocate(w, c);
        pointers[w].valid := true;
        pointers[w].chunk := c;
        pointers[w].committed := 0;
        writers[w].phase := WHold;
        writers[w].chunk := c;
        writers[w].index := 0;
        writers[w].word := 0;
        writers[w].final := false;
        writers[w].descriptor := true;
        writers[w].head := c;
      endif;
    case WHold:
      if input[w] = 1 then
        writers[w].phase := WWriteRequest;
        writers[w].final := false;
      elsif input[w] = 2 then
        writers[w].phase := WWriteRequest;
        writers[w].final := true;
      endif;
    case WWriteWait:
      -- write_done in the cycle of the RAM write
      if old_stage.valid & old_stage.writer = w then
        writers[w].word := old_writers[w].word + 1;
        if old_writers[w].final then
          writers[w].phase := WLinkLast;
          writers[w].final := false;
        else
          writers[w].phase := WBetween;
        endif;
      endif;
    case WBetween:
      if input[w] = 2 then
        writers[w].phase := WLinkLast;
      elsif input[w] = 1 then
        if old_writers[w].word < WORDS then
          writers[w].phase := WHold;
        elsif old_writers[w].index < MAX_CHUNKS - 1 then
          c := Lowest();
          Allocate(w, c);
          writers[w].next := c;
          writers[w].phase := WLinkNext;
        endif;
      endif;
    else
    endswitch;
  endfor;

  -- delayed moves override every other update of the entry
  for w: Writer do
    if moves[w].valid & !(link_request & link_winner = w) then
      if moves[w].last then
        ClearPointer(pointers[w]);
      else
        pointers[w].valid := true;
        pointers[w].chunk := moves[w].next;
        pointers[w].committed := 0;
      endif;
      ClearMove(w);
    endif;
  endfor;

  -- CAPTURE AND COMPARE STAGES
  if SQUASH_ON_GRANT & (grant | closed) then
    ClearStage(capture);
    ClearStage(compare);
  else
    compare := capture;
    if reader.phase = RRequest then
      capture.valid := true;
      capture.id := reader.id;
      if SNAPSHOT_MAY_BE_OLD then
        capture.result := Decide(shadow);
      else
        capture.result := Decide(old_pointers);
      endif;
    else
      ClearStage(capture);
    endif;
  endif;
  if SNAPSHOT_MAY_BE_OLD & refresh = 1 then
    shadow := old_pointers;
  endif;

  -- READER
  new_request := false;
  switch reader.phase
  case RIdle:
    if take < 2 then
      writers[take].descriptor := false;
      reader.writer := take;
      reader.chunk := old_writers[take].head;
      undefine writers[take].head;
      reader.index := 0;
      reader.link := false;
      reader.word := 0;
      reader.open := true;
      reader.id := false;
      reader.last := false;
      reader.phase := RRequest;
    endif;
  case RRequest:
    if grant then
      if reader.link then
        reader.phase := RLinkWait;
      else
        reader.word := reader.word + 1;
        if reader.open & reader.word < WORDS then
          new_request := true;
        elsif reader.open then
          reader.link := true;
          new_request := true;
        elsif reader.word < reader.words then
          new_request := true;
        else
          reader.phase := RFree;
        endif;
      endif;
    elsif closed then
      reader.link := true;
      new_request := true;
    endif;
  case RLinkWait:
    -- the link entry returns in this cycle
    assert old_returned.valid & old_returned.link "link return missing";
    reader.open := false;
    reader.link := false;
    reader.words := old_returned.entry.words;
    reader.last := old_returned.entry.kind = LinkLast;
    if old_returned.entry.kind = LinkNext then
      reader.next := old_returned.entry.next;
    endif;
    assert reader.word <= reader.words "data read beyond the chunk's bytes";
    if reader.word < reader.words then
      reader.phase := RRequest;
      new_request := true;
    else
      reader.phase := RFree;
    endif;
  case RFree:
    -- the last data word returns in this cycle, then the chunk is freed
    Free(reader.chunk);
    if reader.last then
      ClearReader();
    else
      assert reader.index < MAX_CHUNKS - 1 "chain longer than a frame";
      reader.chunk := reader.next;
      undefine reader.next;
      reader.index := reader.index + 1;
      reader.word := 0;
      reader.open := true;
      reader.link := false;
      undefine reader.words;
      reader.phase := RRequest;
      new_request := true;
    endif;
  endswitch;
  if new_request then
    reader.id := !reader.id;
  endif;

  -- A round of frames ends only when all is quiet, so a frame that is never
  -- consumed leaves a state that no cycle can change, reported as deadlock.
  if Quiet() & (forall w: Writer do budget[w] = 0 endforall) then
    for w: Writer do budget[w] := FRAMES_PER_ROUND; endfor;
  endif;
endrule;
endruleset;

-- POINTER ACCURACY
invariant "committed words are the full words in the RAM"
  forall w: Writer do (pointers[w].valid & !moves[w].valid) ->
    pointers[w].committed = WordsInRam(pointers[w].chunk) endforall;

invariant "current chunk held by its writer"
  forall w: Writer do pointers[w].valid ->
    (!chunks[pointers[w].chunk].free & chunks[pointers[w].chunk].owner = w) endforall;

