-- SIZES
const
  ACCUMULATOR_WORDS: 2;
  SCRATCH_WORDS: 4;
  SPACE: ACCUMULATOR_WORDS + SCRATCH_WORDS;   -- (unit, word) in lexicographic order
  IN_FLIGHT: 2;                               -- snapshot reads per save engine

type
  Word: 0..SPACE-1;
  Place: 0..SPACE;
  Engine: 0..1;
  Image: 0..(1 << SPACE) - 1;
  Pieces: 0..2;

  SaveTable: record
    loaded: boolean;
    first: Place;       -- image index of the segment's first word
    finish: Place;      -- one past the segment's last word
    issued: Place;
    received: Place;
  end;

  RestoreTable: record
    loaded: boolean;
    first: Place;
    finish: Place;
    written: Place;
  end;

var
  busy: boolean;
  save_length: Place;
  save_word: array [Word] of Word;
  save_split: boolean;
  restore_length: Place;
  restore_word: array [Word] of Word;
  restore_split: boolean;
  cut: Place;
  save: array [Engine] of SaveTable;
  restore: array [Engine] of RestoreTable;

  -- CHECKER
  reads_needed: array [Word] of Pieces;
  reads_done: array [Word] of Pieces;
  writes_needed: array [Word] of Pieces;
  writes_done: array [Word] of Pieces;
  last_written: array [Engine] of Word;

-- HELPERS
function unit_of(word: Word): 0..1;
begin
  if word < ACCUMULATOR_WORDS then
    return 0;
  endif;
  return 1;
end;

function count(image: Image): Place;
var
  total: Place;
begin
  total := 0;
  for w: Word do
    if ((image >> w) & 1) = 1 then
      total := total + 1;
    endif;
  endfor;
  return total;
end;

function half_cut(save_image: Image; restore_image: Image): Place;
begin
  if count(save_image) > count(restore_image) then
    return (count(save_image) + 1) / 2;
  endif;
  return (count(restore_image) + 1) / 2;
end;

function lesser(a: Place; b: Place): Place;
begin
  return a < b ? a : b;
end;

function save_running(s: Engine): boolean;
begin
  return save[s].received < save[s].finish;
end;

-- The ordering rule: outside every running save engine's unread interval.
function write_allowed(word: Word): boolean;
begin
  for s: Engine do
    if !save[s].loaded then
      return false;
    endif;
    if save_running(s)
       & save_word[save[s].received] <= word
       & word <= save_word[save[s].finish - 1] then
      return false;
    endif;
  endfor;
  return true;
end;

procedure clear_tables();
begin
  for e: Engine do
    save[e].loaded := false;
    undefine save[e].first;
    undefine save[e].finish;
    undefine save[e].issued;
    undefine save[e].received;
    restore[e].loaded := false;
    undefine restore[e].first;
    undefine restore[e].finish;
    undefine restore[e].written;
    undefine last_written[e];
  endfor;
end;

procedure go_idle();
begin
  busy := false;
  undefine save_length;
  undefine save_split;
  undefine restore_length;
  undefine restore_split;
  undefine cut;
  for w: Word do
    undefine save_word[w];
    undefine restore_word[w];
    reads_needed[w] := 0;
    reads_done[w] := 0;
    writes_needed[w] := 0;
    writes_done[w] := 0;
  endfor;
  clear_tables();
end;

-- SWAP START
-- A configuration that is not an overlapped swap starts idle.
-- Both images hold at least one word. A split puts the word at the cut into both segments,
-- as when the cut offset falls inside a 64-byte word.
ruleset save_image: Image; restore_image: Image; save_cut_inside: boolean; restore_cut_inside: boolean do
  startstate "swap starts"
  var
    place: Place;
  begin
    go_idle();
    if save_image = 0 | restore_image = 0
       | (save_cut_inside & count(save_image) < half_cut(save_image, restore_image))
       | (restore_cut_inside & count(restore_image) < half_cut(save_image, restore_image)) then
      return;
    endif;
    busy := true;
    save_length := count(save_image);
    restore_length := count(restore_image);
    cut := half_cut(save_image, restore_image);
    save_split := save_cut_inside;
    restore_split := restore_cut_inside;

    place := 0;
    for w: Word do
      if ((save_image >> w) & 1) = 1 then
        save_word[place] := w;
        place := place + 1;
      endif;
    endfor;
    place := 0;
    for w: Word do
      if ((restore_image >> w) & 1) = 1 then
        restore_word[place] := w;
        place := place + 1;
      endif;
    endfor;

    for i := 0 to SPACE - 1 do
      if i < save_length then
        reads_needed[save_word[i]] := reads_needed[save_word[i]] + 1;
      endif;
      if i < restore_length then
        writes_needed[restore_word[i]] := writes_needed[restore_word[i]] + 1;
      endif;
    endfor;
    if save_split then
      reads_needed[save_word[cut - 1]] := 2;
    endif;
    if restore_split then
      writes_needed[restore_word[cut - 1]] := 2;
    endif;
  end;
end;

-- ENGINE ASSIGNMENT
-- The scheduler loads the tables one engine at a time, in any order.
ruleset e: Engine do
  rule "save engine loaded"
    busy & !save[e].loaded
  ==>
  begin
    save[e].loaded := true;
    if e = 0 then
      save[e].first := 0;
      save[e].finish := lesser(cut, save_length);
    else
      save[e].first := lesser(save_split ? cut - 1 : cut, save_length);
      save[e].finish := save_length;
    endif;
    save[e].issued := save[e].first;
    save[e].received := save[e].first;
  end;

  rule "restore engine loaded"
    busy & !restore[e].loaded
  ==>
  begin
    restore[e].loaded := true;
    if e = 0 then
      restore[e].first := 0;
      restore[e].finish := lesser(cut, restore_length);
    else
      restore[e].first := lesser(restore_split ? cut - 1 : cut, restore_length);
      restore[e].finish := restore_length;
    endif;
    restore[e].written := restore[e].first;
  end;
end;

-- SAVE ENGINES
ruleset s: Engine do
  -- An engine moves to a new unit only after every read of the previous unit has returned.
  rule "save issues a snapshot read"
    busy & save[s].loaded
    & save[s].issued < save[s].finish
    & save[s].issued - save[s].received < IN_FLIGHT
    & (save[s].issued > save[s].received
       -> unit_of(save_word[save[s].issued]) = unit_of(save_word[save[s].issued - 1]))
  ==>
  begin
    save[s].issued := save[s].issued + 1;
  end;

  rule "save receives a read response"
    busy & save[s].loaded & save[s].received < save[s].issued
  ==>
  var
    word: Word;
  begin
    word := save_word[save[s].received];
    assert writes_done[word] = 0 "save read a word that the restore had already written";
    reads_done[word] := reads_done[word] + 1;
    save[s].received := save[s].received + 1;
  end;
end;

-- RESTORE ENGINES
ruleset r: Engine do
  rule "restore writes a snapshot word"
    busy & restore[r].loaded
    & restore[r].written < restore[r].finish
    & write_allowed(restore_word[restore[r].written])
  ==>
  var
    word: Word;
  begin
    word := restore_word[restore[r].written];
    assert reads_done[word] = reads_needed[word] "restore wrote a word before the save read it";
    assert writes_done[word] < writes_needed[word] "word written more often than the image holds it";
    assert isundefined(last_written[r]) | last_written[r] < word "restore engine wrote out of image order";
    writes_done[word] := writes_done[word] + 1;
    last_written[r] := word;
    restore[r].written := restore[r].written + 1;
  end;
end;

-- SWAP END
rule "swap ends"
  busy
  & forall e: Engine do
      save[e].loaded & restore[e].loaded
      & !save_running(e) & restore[e].written = restore[e].finish
    end
==>
begin
  for w: Word do
    assert writes_done[w] = writes_needed[w] "word of the incoming image never written";
    assert reads_done[w] = reads_needed[w] "word of the outgoing image never read";
  endfor;
  go_idle();
end;

-- IDLE
-- Keeps a finished swap from counting as stuck, so deadlock detection sees only stalls.
rule "idle"
  !busy
==>
begin
end;

-- PROPERTIES
invariant "segments cover each image once"
  busy & save[0].loaded & save[1].loaded & restore[0].loaded & restore[1].loaded
  -> (save[0].first = 0 & save[1].finish = save_length
      & restore[0].first = 0 & restore[1].finish = restore_length);

-- Words stand for 16 KB. Save 0 holds the accumulators and 0x10000, restore 1 starts at 0x10000.
cover "second-review case 1, restore 1 ready while save 0 is on the accumulators"
  busy & save_length = 4 & restore_length = 4 & !save_split & !restore_split
  & save_word[0] = 0 & save_word[1] = 3 & save_word[2] = 4 & save_word[3] = 5
  & restore_word[0] = 0 & restore_word[1] = 2 & restore_word[2] = 3 & restore_word[3] = 4
  & save[0].loaded & save[1].loaded & restore[1].loaded
  & save[0].received = 0 & restore[1].written = restore[1].first;
