-- Schedule read and write-back against AXI

const
  SLOTS: 2;
  SEQ: 4;
  BYTES: 3;
  INTERVAL: 4;
  WAIT_MAX: 3;
  GROUPS: 2 + SEQ;
  MERGE_CHOICES: 1 + 2 * GROUPS;
  WRITE_CHOICES: 27;
  AXI_CHOICES: 1 + SLOTS + SLOTS * WRITE_CHOICES;

type
  slot_t: 0..SLOTS-1;
  seq_t: 0..SEQ-1;
  byte_t: 0..BYTES-1;
  bit_t: 0..1;
  gap_t: 0..INTERVAL;
  wait_t: 0..WAIT_MAX + 1;

  -- Bytes 0 and 1 hold one bit each of E (bits [14:0] span two bytes), and
  -- byte 2 is the source byte, which the write-back does not own.
  word_t: array [byte_t] of bit_t;
  mask_t: array [byte_t] of boolean;

  group_t: enum { IDLE, CELLS, BASE };
  request_t: enum { NONE, READ, WRITE, PARTIAL };

  stage_t: record
    valid: boolean;
    slot: slot_t;
    group: group_t;
    base: seq_t;
    resync: boolean;
    takes: boolean;
    ghostTakes: boolean;
    stale: boolean;
    axiBytes: mask_t;
    data: word_t;
  end;

var
  sram: array [slot_t] of word_t;
  expected: array [slot_t] of word_t;

  -- merge pipeline, read, registered data, compare, write-back
  read: stage_t;
  fetched: stage_t;
  compared: stage_t;
  gap: gap_t;
  nextSlot: slot_t;
  resync: boolean;

  -- schedule side: pending slot, AXI bytes since the merge's read, and
  -- whether each slot has taken its E since the last alignment
  pendingSlot: slot_t;
  pendingStrobe: mask_t;
  pendingBytes: word_t;
  taken: array [slot_t] of boolean;
  ghostTaken: array [slot_t] of boolean;

  -- AXI slave, one request at a time
  request: request_t;
  requestSlot: slot_t;
  requestStrobe: mask_t;
  requestData: word_t;
  modifyStarted: boolean;
  modifyData: word_t;
  waited: wait_t;
  parity: boolean;

-- Tell whether a write choice strobes the source byte with only one of
-- the sequence bytes. Those strobes add nothing to the byte rule.
function mixedWithSource(index: 0..WRITE_CHOICES-1): boolean;
begin
  return index / 9 > 0 & ((index % 3 = 0) != ((index / 3) % 3 = 0));
end;

function seqOf(w: word_t): seq_t;
begin
  return w[1] * 2 + w[0];
end;

procedure ClearStage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure ClearMask(var m: mask_t);
begin
  for b: byte_t do m[b] := false; end;
end;

-- Clear the pending bytes. The RTL keeps them until the next merge read,
-- but no one looks at them after the write-back, and clearing them there
-- keeps the state space small.
procedure ClearPending();
begin
  pendingSlot := 0;
  ClearMask(pendingStrobe);
  for b: byte_t do pendingBytes[b] := 0; end;
end;

-- Decide whether a group is written back, and with what
function writesBack(s: stage_t): boolean;
begin
  if s.takes then
    return s.group = BASE;
  else
    return s.group != IDLE;
  end;
end;

function nextSeq(s: stage_t): seq_t;
begin
  if s.takes then
    return (s.base + 1) % SEQ;
  else
    return (seqOf(s.data) + 1) % SEQ;
  end;
end;

procedure FinishRequest();
begin
  request := NONE;
  undefine requestSlot;
  undefine requestStrobe;
  undefine requestData;
  undefine modifyStarted;
  undefine modifyData;
  undefine waited;
end;

-- Keep the word read by a partial write. Its strobed bytes are replaced
-- when it lands, so they are cleared to keep the state space small.
procedure KeepUnstrobed(w: word_t);
begin
  for b: byte_t do
    if requestStrobe[b] then
      modifyData[b] := 0;
    else
      modifyData[b] := w[b];
    end;
  end;
end;

-- Land an AXI write of the strobed bytes in the SRAM word w
procedure LandAxi(var w: word_t; base: word_t);
begin
  for b: byte_t do
    if requestStrobe[b] then
      w[b] := requestData[b];
    else
      w[b] := base[b];
    end;
  end;

  -- the rule: a write changes only the bytes it strobes
  for b: byte_t do
    if requestStrobe[b] then expected[requestSlot][b] := requestData[b]; end;
  end;

  -- note the bytes for a write-back still to come
  if read.valid & read.slot = requestSlot then
    for b: byte_t do read.axiBytes[b] := read.axiBytes[b] | requestStrobe[b]; end;
  end;
  if fetched.valid & fetched.slot = requestSlot then
    for b: byte_t do fetched.axiBytes[b] := fetched.axiBytes[b] | requestStrobe[b]; end;
  end;
  if compared.valid & compared.slot = requestSlot then
    for b: byte_t do compared.axiBytes[b] := compared.axiBytes[b] | requestStrobe[b]; end;
  end;

  -- keep the bytes of the pending slot, as the RTL does
  if (read.valid | fetched.valid | compared.valid) & requestSlot = pendingSlot then
    for b: byte_t do
      if requestStrobe[b] then
        pendingStrobe[b] := true;
        pendingBytes[b] := requestData[b];
      end;
    end;
  end;
end;

ruleset w0: 0..7; w1: 0..7; t0: boolean; t1: boolean do
  startstate "start"
  var weight: 1..8;
  begin
    weight := 1;
    for b: byte_t do
      sram[0][b] := (w0 / weight) % 2;
      sram[1][b] := (w1 / weight) % 2;
      weight := weight * 2;
    end;
    expected := sram;

    -- the taken bits start in any state, because they have no reset
    taken[0] := t0;
    taken[1] := t1;
    for k: slot_t do ghostTaken[k] := false; end;
    ClearStage(read);
    ClearStage(fetched);
    ClearStage(compared);
    ClearPending();
    gap := 0;
    nextSlot := 0;
    resync := true;
    FinishRequest();
    parity := false;
  end;
endruleset;

-- Step one clk_core cycle
ruleset choice: 0..MERGE_CHOICES-1; access: 0..AXI_CHOICES-1 do
  rule "cycle"
    (choice > 0 -> gap = 0)
    & (access > 0 -> request = NONE & parity)
    & (access > SLOTS -> !mixedWithSource((access - 1 - SLOTS) % WRITE_CHOICES))
  ==>
  var portBusy: boolean; last: boolean; start: boolean; realign: boolean;
      group: group_t; base: seq_t; kind: request_t; slot: slot_t;
      strobe: mask_t; data: word_t; index: 0..AXI_CHOICES; digit: 0..2;
      weight: 1..WRITE_CHOICES; word: word_t; next: seq_t; full: boolean;
  begin
    -- decode the merge and AXI choices
    start := choice > 0;
    realign := choice > GROUPS;
    base := 0;
    group := IDLE;
    if start then
      index := (choice - 1) % GROUPS;
      switch index
      case 0: group := IDLE;
      case 1: group := CELLS;
      else
        group := BASE;
        base := index - 2;
      end;
    end;
    slot := 0;
    ClearMask(strobe);
    for b: byte_t do data[b] := 0; end;
    full := true;
    if access = 0 then
      kind := NONE;
    elsif access <= SLOTS then
      kind := READ;
      slot := access - 1;
    else
      -- each byte is left alone, or written with 0 or 1
      index := access - 1 - SLOTS;
      slot := index / WRITE_CHOICES;
      index := index % WRITE_CHOICES;
      weight := 1;
      for b: byte_t do
        digit := (index / weight) % 3;
        strobe[b] := digit > 0;
        if digit = 2 then data[b] := 1; end;
        full := full & strobe[b];
        weight := weight * 3;
      end;
      if full then kind := WRITE; else kind := PARTIAL; end;
    end;

    portBusy := false;

    -- write back the compared group, with the bytes AXI wrote since the read
    if compared.valid & writesBack(compared) then
      portBusy := true;
      next := nextSeq(compared);
      word := compared.data;
      word[0] := next % 2;
      word[1] := next / 2;
      cover "write-back keeps the bytes of a later AXI write"
        pendingStrobe[0] | pendingStrobe[1] | pendingStrobe[2];
      cover "write-back keeps E+4 beside a later sequence byte"
        pendingStrobe[0] != pendingStrobe[1];
      for b: byte_t do
        if pendingStrobe[b] then word[b] := pendingBytes[b]; end;
      end;
      sram[compared.slot] := word;

      -- the rule: E+4 stands in every byte that no AXI write took
      for b: byte_t do
        if b < 2 & !compared.axiBytes[b] then
          expected[compared.slot][b] := word[b];
        end;
      end;

      -- a partial write that has read the slot writes over this word
      if request = PARTIAL & modifyStarted & requestSlot = compared.slot then
        cover "write-back between the two cycles of a partial write" true;
        KeepUnstrobed(word);
      end;
    end;
    if compared.valid then
      ClearPending();
      if compared.takes then
        taken[compared.slot] := writesBack(compared);
      end;
      if compared.ghostTakes & !compared.stale & compared.group = BASE then
        ghostTaken[compared.slot] := true;
      end;
    end;

    -- advance the compare stage, reading the taken bit on the way
    compared := fetched;
    fetched := read;
    if fetched.valid then
      fetched.takes := fetched.resync | !taken[fetched.slot];
      if fetched.takes != fetched.ghostTakes then
        error "merge: slot takes E from the cells against the rule";
      end;
      cover "slot takes E from the cells after the first frame"
        fetched.takes & !fetched.resync & fetched.group = BASE;

      -- Drop what the write-back will not use. A base counts only when E
      -- is taken from the cells, and the bits of E read only when it is not.
      if !fetched.takes & fetched.group = BASE then
        fetched.group := CELLS;
        fetched.base := 0;
      end;
      if fetched.takes & fetched.group = CELLS then
        fetched.group := IDLE;
      end;
      if fetched.takes then
        fetched.data[0] := 0;
        fetched.data[1] := 0;
      end;
      if !writesBack(fetched) then
        for b: byte_t do fetched.data[b] := 0; end;
      end;
    end;
    ClearStage(read);

    -- start a slot with a schedule read
    if start then
      if portBusy then
        error "merge: schedule read meets a write-back";
      end;
      portBusy := true;
      if realign then
        cover "alignment in the middle of a frame" nextSlot != 0;
        resync := true;
        nextSlot := 0;
        for k: slot_t do ghostTaken[k] := false; end;
        if fetched.valid & fetched.ghostTakes & fetched.group = BASE then fetched.stale := true; end;
        if compared.valid & compared.ghostTakes & compared.group = BASE then compared.stale := true; end;
      end;
      read.valid := true;
      read.slot := nextSlot;
      read.group := group;
      read.base := base;
      read.resync := resync;
      read.ghostTakes := resync | !ghostTaken[nextSlot];
      read.stale := false;
      ClearMask(read.axiBytes);
      read.data := sram[nextSlot];
      pendingSlot := nextSlot;
      last := nextSlot = SLOTS - 1;
      nextSlot := (nextSlot + 1) % SLOTS;
      if last then resync := false; end;
      gap := INTERVAL - 1;
    elsif gap > 0 then
      gap := gap - 1;
    end;

    -- serve the AXI access in a free cycle
    if request != NONE then
      if !portBusy then
        cover "AXI access waited three cycles" waited = 3;
        switch request
        case READ:
          if sram[requestSlot] != expected[requestSlot] then
            error "axi: read returns a value other than the stored one";
          end;
          cover "AXI read between schedule read and write-back"
            compared.valid & compared.slot = requestSlot & writesBack(compared);
          FinishRequest();
        case WRITE:
          LandAxi(sram[requestSlot], sram[requestSlot]);
          FinishRequest();
        case PARTIAL:
          if !modifyStarted then
            modifyStarted := true;
            KeepUnstrobed(sram[requestSlot]);
          else
            cover "partial write in a resynchronization frame" resync;
            LandAxi(sram[requestSlot], modifyData);
            FinishRequest();
          end;
        end;
      end;
      if request != NONE then
        if waited = WAIT_MAX then
          error "axi: schedule access waits too long";
        end;
        waited := waited + 1;
      end;
    end;

    -- accept a request on a clk_cfg edge
    if kind != NONE then
      request := kind;
      requestSlot := slot;
      requestStrobe := strobe;
      requestData := data;
      waited := 0;
      if kind = PARTIAL then
        modifyStarted := false;
        undefine modifyData;
      end;
    end;
    parity := !parity;

    if sram != expected then
      error "schedule: stored value differs from the ordered result";
    end;
  end;
endruleset;
