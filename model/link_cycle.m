-- link-side pipeline of the readout buffer, one rule per clock edge

const
  DEPTH: 2;
  WORDS: 4;
  BEATS: 3;
  STOPS: 2;
  LAG: 2;
  RECEIVER_KEEPS: true;
  COMMIT_FIRST: true;
  RESTART_FLUSH: false;
  HEARTBEAT_GATED: false;
  WAKE_STOP: true;
  GATE_HOLDS_WORD: true;

  -- beat 1 is launched on the fifth edge after the write, or on the seventh
  -- after the wake behind a closed gate, and the last beat is sampled BEATS
  -- edges later, and each flagged stop can waste BEATS - 1
  STALL_LIMIT: 6 + BEATS + STOPS * (BEATS - 1);

type
  count_t: 0..WORDS;
  seq_t: 0..WORDS - 1;
  slot_t: 0..DEPTH - 1;
  beat_t: 1..BEATS;
  candidate_t: enum { none, idle_start, word_start };

var
  -- clock
  running: boolean;
  stops_left: 0..STOPS;
  flaggable: boolean;
  since_return: 0..LAG;
  stopped_since: boolean;

  -- buffer and core side
  memory: array [slot_t] of seq_t;
  wptr: count_t;
  rptr_sync1: count_t;
  rptr_sync2: count_t;
  flag: boolean;
  ack_sync1: boolean;
  ack_sync2: boolean;
  wake: boolean;

  -- island, on the ungated clock
  wake_sync1: boolean;
  wake_sync2: boolean;

  -- link side, behind the root gate
  wptr_sync1: count_t;
  wptr_sync2: count_t;
  fptr: count_t;
  rptr: count_t;
  read_busy: boolean;
  read_seq: seq_t;
  next_valid: boolean;
  next_seq: seq_t;
  word_valid: boolean;
  word_seq: seq_t;
  beat: beat_t;
  flag_sync1: boolean;
  flag_sync2: boolean;
  sync_late: boolean;
  ack: boolean;
  follow: boolean;

  -- receiver
  candidate: candidate_t;
  candidate_seq: seq_t;
  candidate_count: 0..BEATS - 1;
  candidate_bad: boolean;
  accepted: count_t;

  -- progress
  stall: 0..STALL_LIMIT;

function slot(pointer: count_t): slot_t;
begin
  return pointer % DEPTH;
end;

-- enable of the root gate for the next link edge
function gate_open(): boolean;
begin
  return wake_sync2 | (GATE_HOLDS_WORD & word_valid) | next_valid | read_busy |
         fptr != wptr_sync2 | flag_sync2 != ack;
end;

procedure receiver_sample();
begin
  if !word_valid | beat = 1 then
    if word_valid then
      candidate := word_start;
      candidate_seq := word_seq;
      candidate_bad := false;
    else
      candidate := idle_start;
      undefine candidate_seq;
      candidate_bad := true;
    end;
    candidate_count := 0;
  elsif candidate != none then
    if candidate = word_start then
      if word_seq != candidate_seq | beat != candidate_count + 2 then
        candidate_bad := true;
      end;
    end;
    candidate_count := candidate_count + 1;
    if candidate_count = BEATS - 1 then
      assert !candidate_bad "corrupt word accepted";
      assert candidate_seq = accepted "word accepted out of order";
      accepted := accepted + 1;
      candidate := none;
      undefine candidate_seq;
      undefine candidate_count;
      undefine candidate_bad;
    end;
  end;
end;

procedure receiver_forget();
begin
  candidate := none;
  undefine candidate_seq;
  undefine candidate_count;
  undefine candidate_bad;
end;

startstate "reset"
begin
  running := true;
  stops_left := STOPS;
  flaggable := false;
  since_return := 0;
  stopped_since := false;
  undefine memory;
  wptr := 0;
  rptr_sync1 := 0;
  rptr_sync2 := 0;
  flag := false;
  ack_sync1 := false;
  ack_sync2 := false;
  wake := false;
  wake_sync1 := false;
  wake_sync2 := false;
  wptr_sync1 := 0;
  wptr_sync2 := 0;
  fptr := 0;
  rptr := 0;
  read_busy := false;
  undefine read_seq;
  next_valid := false;
  undefine next_seq;
  word_valid := false;
  undefine word_seq;
  beat := 1;
  flag_sync1 := false;
  flag_sync2 := false;
  sync_late := false;
  ack := false;
  follow := false;
  receiver_forget();
  accepted := 0;
  stall := 0;
end;

-- core domain

rule "core writes a word"
  wptr < WORDS & wptr - rptr_sync2 < DEPTH
==>
begin
  assert isundefined(memory[slot(wptr)]) "write into a slot not yet committed";
  cover !gate_open() "write behind the closed gate";
  memory[slot(wptr)] := wptr;
  wptr := wptr + 1;
end;

rule "core clock edge"
  true
==>
begin
  if flag & ack_sync2 then
    flag := false;
  end;
  ack_sync2 := ack_sync1;
  ack_sync1 := ack;
  wake := wptr != rptr_sync2 | (WAKE_STOP & flag != ack_sync2);
  rptr_sync2 := rptr_sync1;
  rptr_sync1 := rptr;
end;

-- a flag is raised only when the handshake is idle, and a stop that falls
-- inside a busy handshake is merged into it
rule "monitor times out"
  flaggable & !flag & !ack_sync2
==>
begin
  assert stopped_since "stop flagged on an idle link";
  cover !gate_open() "flag raised behind the closed gate";
  flag := true;
  flaggable := false;
  since_return := 0;
  stopped_since := false;
end;

-- link clock

rule "link clock stops"
  running & stops_left > 0
==>
begin
  cover word_valid & beat = BEATS "stop between launch and sampling of the last beat";
  cover word_valid & beat = 1 "stop after beat 1 is launched";
  cover flag | ack | ack_sync2 "stop inside a busy handshake";
  cover !gate_open() "stop behind the closed gate";
  cover gate_open() & !wake_sync2 & !next_valid & !read_busy & fptr = wptr_sync2 &
        word_valid & beat = BEATS "stop as the gate closes";
  running := false;
  stops_left := stops_left - 1;
  flaggable := true;
  since_return := 0;
  stopped_since := true;
end;

rule "receiver loses its state"
  !running & !RECEIVER_KEEPS & candidate != none
==>
begin
  receiver_forget();
end;

rule "link clock returns"
  !running
==>
begin
  running := true;
end;

-- link domain, one rising edge of clk_link; the island and the receiver see
-- every edge, the rest only the edges that the root gate passes

-- the first flag flop may resolve one edge late, once per change
ruleset late: boolean do
  rule "link clock edge"
    running & (!late | (gate_open() & flag_sync1 != flag & !sync_late))
  ==>
  var
    open: boolean;
    last: boolean;
    restart: boolean;
    commit: boolean;
    pending: boolean;
    accepted_before: count_t;
  begin
    open := gate_open();
    pending := rptr < wptr & (open | wake);
    accepted_before := accepted;
    receiver_sample();

    if !open then
      assert !word_valid "gate closed inside a word";
      cover wake "wake on a closed gate";
    end;

    if open then
      -- commit and restart
      last := word_valid & beat = BEATS;
      restart := flag_sync2 & !ack;
      commit := last & (COMMIT_FIRST | !restart);
      cover restart & last "restart on the commit edge";
      cover restart & word_valid & beat > 1 & !last "restart in the middle of a word";
      cover restart & word_valid & beat = 1 "restart on beat 1";
      cover restart & !word_valid "restart while idle";
      cover restart & read_busy "restart with a read in flight";
      cover commit & next_valid "words back to back";
      cover late "late synchronizer";
      if commit then
        assert follow -> next_valid "idle beat between words";
        undefine memory[slot(rptr)];
        rptr := rptr + 1;
      end;
      if restart then
        ack := true;
      elsif !flag_sync2 then
        ack := false;
      end;

      -- serializer
      if commit | !word_valid then
        if next_valid then
          word_valid := true;
          word_seq := next_seq;
          beat := 1;
          next_valid := false;
          undefine next_seq;
          follow := read_busy | fptr != wptr_sync2;
        else
          word_valid := false;
          undefine word_seq;
          beat := 1;
          follow := false;
        end;
      elsif restart & RESTART_FLUSH then
        word_valid := false;
        undefine word_seq;
        beat := 1;
        next_valid := false;
        undefine next_seq;
        fptr := rptr;
        follow := false;
      elsif restart then
        beat := 1;
      else
        beat := beat + 1;
      end;

      -- buffer read, two cycles from address to next-word register
      if read_busy then
        assert !next_valid "next-word register overwritten";
        next_valid := true;
        next_seq := read_seq;
        read_busy := false;
        undefine read_seq;
      elsif !next_valid & fptr != wptr_sync2 then
        read_seq := memory[slot(fptr)];
        read_busy := true;
        fptr := fptr + 1;
      end;

      -- synchronizers
      flag_sync2 := flag_sync1;
      if late then
        sync_late := true;
      else
        flag_sync1 := flag;
        sync_late := false;
      end;
      wptr_sync2 := wptr_sync1;
      wptr_sync1 := wptr;
    end;

    -- wake, two flops in the island
    wake_sync2 := wake_sync1;
    wake_sync1 := wake;

    -- monitor still blind to the return, or to a gated heartbeat
    if HEARTBEAT_GATED & !open then
      flaggable := true;
      since_return := 0;
    elsif flaggable then
      if since_return + 1 = LAG then
        cover true "stop left unflagged";
        flaggable := false;
        since_return := 0;
        stopped_since := false;
      else
        since_return := since_return + 1;
      end;
    end;

    -- progress
    if accepted != accepted_before then
      stall := 0;
    elsif pending then
      assert stall < STALL_LIMIT "buffer not drained";
      stall := stall + 1;
    end;
  end;
end;

-- properties

invariant "read pointer within write pointer"
  rptr <= fptr & fptr <= wptr_sync2 & wptr_sync2 <= wptr_sync1 & wptr_sync1 <= wptr;

invariant "buffer within depth"
  wptr - rptr <= DEPTH & rptr_sync2 <= rptr;

invariant "commit matches acceptance"
  accepted = rptr;

cover "write held by the synchronized read pointer"
  wptr < WORDS & wptr - rptr_sync2 = DEPTH & wptr - rptr < DEPTH;

liveness "every word accepted"
  accepted = WORDS;

liveness "every flag acknowledged"
  !flag & !ack_sync2 & !ack;
