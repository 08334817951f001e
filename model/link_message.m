-- link protocol as messages between monitor, serializer and receiver

const
  DEPTH: 2;
  WORDS: 4;
  BEATS: 3;
  STOPS: 3;
  RECEIVER_KEEPS: true;
  COMMIT_FIRST: true;
  FLAG_WHEN_BUSY: false;

type
  count_t: 0..WORDS;
  seq_t: 0..WORDS - 1;
  slot_t: 0..DEPTH - 1;
  beat_t: 1..BEATS;
  message_t: enum { flag_set, flag_clear, ack_set, ack_clear };
  channel_t: record
    count: 0..2;
    items: array [0..1] of message_t;
  end;
  monitor_t: enum { watching, flagged, clearing };

var
  -- clock
  running: boolean;
  stops_left: 0..STOPS;
  flaggable: boolean;

  -- buffer
  memory: array [slot_t] of seq_t;
  wptr: count_t;
  rptr: count_t;

  -- handshake
  monitor: monitor_t;
  to_link: channel_t;
  to_core: channel_t;
  acknowledged: boolean;

  -- serializer
  word_valid: boolean;
  word_seq: seq_t;
  beat: beat_t;

  -- receiver
  candidate: boolean;
  candidate_seq: seq_t;
  candidate_count: 0..BEATS - 1;
  accepted: count_t;

procedure send(var channel: channel_t; message: message_t);
begin
  assert channel.count < 2 "channel overflow";
  channel.items[channel.count] := message;
  channel.count := channel.count + 1;
end;

procedure pop(var channel: channel_t);
begin
  if channel.count = 2 then
    channel.items[0] := channel.items[1];
    undefine channel.items[1];
  else
    undefine channel.items[0];
  end;
  channel.count := channel.count - 1;
end;

procedure receiver_forget();
begin
  candidate := false;
  undefine candidate_seq;
  undefine candidate_count;
end;

procedure receiver_sample();
begin
  if !word_valid then
    receiver_forget();
  elsif beat = 1 then
    candidate := true;
    candidate_seq := word_seq;
    candidate_count := 0;
  elsif !candidate then
    -- a high beat with no candidate is ignored by the receiver, and never
    -- happens on a correct link
    assert !RECEIVER_KEEPS "high beat without a candidate word";
  else
    assert word_seq = candidate_seq & beat = candidate_count + 2 "beats of two words in one candidate";
    candidate_count := candidate_count + 1;
    if candidate_count = BEATS - 1 then
      assert candidate_seq = accepted "word accepted out of order";
      accepted := accepted + 1;
      receiver_forget();
    end;
  end;
end;

procedure load_word();
begin
  if rptr < wptr then
    word_valid := true;
    word_seq := memory[rptr % DEPTH];
  else
    word_valid := false;
    undefine word_seq;
  end;
  beat := 1;
end;

startstate "reset"
begin
  running := true;
  stops_left := STOPS;
  flaggable := false;
  undefine memory;
  wptr := 0;
  rptr := 0;
  monitor := watching;
  undefine to_link;
  to_link.count := 0;
  undefine to_core;
  to_core.count := 0;
  acknowledged := false;
  word_valid := false;
  undefine word_seq;
  beat := 1;
  receiver_forget();
  accepted := 0;
end;

-- core side

rule "word written"
  wptr < WORDS & wptr - rptr < DEPTH
==>
begin
  assert isundefined(memory[wptr % DEPTH]) "write into a slot not yet committed";
  memory[wptr % DEPTH] := wptr;
  wptr := wptr + 1;
end;

rule "monitor times out"
  flaggable & (monitor = watching | (monitor = clearing & FLAG_WHEN_BUSY))
==>
begin
  send(to_link, flag_set);
  monitor := flagged;
  flaggable := false;
end;

rule "monitor receives"
  to_core.count > 0
==>
begin
  switch to_core.items[0]
  case ack_set:
    if monitor != flagged then
      error "acknowledge while no flag is raised";
    end;
    send(to_link, flag_clear);
    monitor := clearing;
  case ack_clear:
    if monitor != clearing then
      error "acknowledge removed while the flag is raised";
    end;
    monitor := watching;
  else
    error "link message on the core channel";
  end;
  pop(to_core);
end;

-- link clock

rule "link clock stops"
  running & stops_left > 0
==>
begin
  cover word_valid & beat = BEATS "stop between launch and sampling of the last beat";
  cover monitor != watching "stop inside a busy handshake";
  running := false;
  stops_left := stops_left - 1;
  flaggable := true;
end;

rule "receiver loses its state"
  !running & !RECEIVER_KEEPS & candidate
==>
begin
  receiver_forget();
end;

rule "link clock returns"
  !running
==>
begin
  cover flaggable "stop left unflagged";
  running := true;
  flaggable := false;
end;

-- one edge of clk_link, with or without a message taken from the monitor

ruleset take: boolean do
  rule "link clock edge"
    running & (!take | to_link.count > 0)
  ==>
  var
    restart: boolean;
    last: boolean;
    commit: boolean;
  begin
    receiver_sample();

    -- handshake
    restart := false;
    if take then
      switch to_link.items[0]
      case flag_set:
        if acknowledged then
          error "flag raised again before the acknowledge";
        end;
        restart := true;
        acknowledged := true;
        send(to_core, ack_set);
      case flag_clear:
        if !acknowledged then
          error "flag cleared before the acknowledge";
        end;
        acknowledged := false;
        send(to_core, ack_clear);
      else
        error "core message on the link channel";
      end;
      pop(to_link);
    end;

    -- commit
    last := word_valid & beat = BEATS;
    commit := last & (COMMIT_FIRST | !restart);
    cover restart & last "restart on the commit edge";
    cover restart & word_valid & beat > 1 & !last "restart in the middle of a word";
    cover restart & word_valid & beat = 1 "restart on beat 1";
    cover restart & !word_valid "restart while idle";
    if commit then
      undefine memory[rptr % DEPTH];
      rptr := rptr + 1;
    end;

    -- serializer
    if commit | !word_valid then
      load_word();
    elsif restart then
      beat := 1;
    else
      beat := beat + 1;
    end;
  end;
end;

-- properties

invariant "commit matches acceptance"
  accepted = rptr;

invariant "read pointer within write pointer"
  rptr <= wptr & wptr - rptr <= DEPTH;

liveness "every word accepted"
  accepted = WORDS;
