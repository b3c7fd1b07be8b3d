-- Buffer ownership of one channel

const
  NF : 6;
  PLANTED_FAULT : 0;
  GEOMETRY_CHANGES : 1;
  CHECK_LIVENESS : 0;

type
  frame_t : 0..NF-1;
  buf_t   : 0..2;
  half_t  : 0..1;
  mode_t  : 0..2;

  abort_t : enum { AB_RUN, AB_TABLE, AB_FLUSH, AB_RESET, AB_HOLD };
  batch_t : enum { B_IDLE, B_RUN, B_CUT, B_ABORT };
  table_t : enum { T_IDLE, T_RUN, T_CUT, T_ABORT };
  fwd_t   : enum { F_IDLE, F_DUE, F_BLOCK };
  store_t : enum { S_EMPTY, S_WRITING, S_DONE };

  desc_r : record
    frame   : frame_t;
    resumed : boolean;
    recs    : boolean;
  end;

  store_r : record
    state  : store_t;
    frame  : frame_t;
    newgeo : boolean;
  end;

  marker_r : record
    frame : frame_t;
    err   : boolean;
  end;

var
  -- clock monitor
  lost    : boolean;

  -- buffer manager
  ab          : abort_t;
  fc          : frame_t;
  cap_on      : boolean;
  cap_frame   : frame_t;
  cut_passed  : boolean;
  tag_frame   : frame_t;
  tag_te      : boolean;
  tag_newgeo  : boolean;
  cd_expected : boolean;
  pend_on     : boolean;
  pend_frame  : frame_t;
  pend_err    : boolean;
  pend_wr     : boolean;
  pend_wrerr  : boolean;
  pend_cand   : boolean;
  pend_te     : boolean;
  pend_newgeo : boolean;
  owed        : 0..2;
  last_ok     : boolean;
  last_frame  : frame_t;
  bst         : batch_t;
  bframe      : frame_t;
  bmode       : mode_t;
  bforced     : boolean;
  d           : desc_r;
  d_taken     : boolean;
  q_on        : boolean;
  q           : desc_r;
  in_block    : boolean;
  fwd_reading : boolean;
  fwd_half    : half_t;

  -- sensor side, SRAM side, point table, forwarder
  pclk_rst   : boolean;
  flush      : boolean;
  spurious   : 0..1;
  env_cap    : boolean;
  env_frame  : frame_t;
  env_cut    : boolean;
  cd_due     : boolean;
  cd_frame   : frame_t;
  mq         : array [0..1] of marker_r;
  mq_n       : 0..2;
  stray      : boolean;
  tbl        : table_t;
  tbl_frame  : frame_t;
  tbl_mode   : mode_t;
  fwd        : fwd_t;
  fwd_frame  : frame_t;
  fwd_recs   : boolean;
  fwd_fresh  : boolean;
  fwd_block  : frame_t;

  -- content of every store, seen from outside the manager
  pyr  : array [buf_t] of store_r;
  cand : array [half_t] of store_r;
  rec  : array [half_t] of store_r;

-- frame arithmetic

function inc(f : frame_t) : frame_t;
begin
  return (f + 1) % NF;
end;

function dec(f : frame_t) : frame_t;
begin
  return (f + NF - 1) % NF;
end;

function bufof(f : frame_t) : buf_t;
begin
  return f % 3;
end;

function halfof(f : frame_t) : half_t;
begin
  return f % 2;
end;

-- what the point table holds

function table_reads_pyr(b : buf_t) : boolean;
begin
  if tbl != T_RUN then return false; end;
  if tbl_mode = 0 then return false; end;
  if bufof(tbl_frame) = b then return true; end;
  return tbl_mode = 2 & bufof(dec(tbl_frame)) = b;
end;

function table_holds_half(h : half_t) : boolean;
begin
  if tbl != T_RUN & tbl != T_CUT then return false; end;
  if tbl_mode = 0 then return false; end;
  return halfof(tbl_frame) = h;
end;

procedure clear_store(var s : store_r);
begin
  s.state := S_EMPTY;
  undefine s.frame;
  undefine s.newgeo;
end;

-- point table side of the batch interface

procedure table_start(n : frame_t; mode : mode_t);
begin
  assert tbl = T_IDLE "batch started while the point table is busy";
  tbl := T_RUN;
  tbl_frame := n;
  tbl_mode := mode;

  if mode != 0 then
    -- data: frame n whole and good, and its candidates complete
    assert pyr[bufof(n)].state = S_DONE "batch reads a buffer that is not written";
    assert pyr[bufof(n)].frame = n "batch reads a buffer of another frame";
    assert cand[halfof(n)].state = S_DONE "batch reads candidates that are not complete";
    assert cand[halfof(n)].frame = n "batch reads candidates of another frame";
    if mode = 2 then
      assert pyr[bufof(dec(n))].state = S_DONE "tracking from a buffer that is not written";
      assert pyr[bufof(dec(n))].frame = dec(n) "tracking from a frame other than n-1";
      assert !pyr[bufof(n)].newgeo "tracking across a geometry change";
    end;

    -- ownership: the record half is not being sent
    assert !(fwd = F_BLOCK & fwd_recs & halfof(fwd_block) = halfof(n))
      "batch writes a record half that is being read";
    rec[halfof(n)].state := S_WRITING;
    rec[halfof(n)].frame := n;
    undefine rec[halfof(n)].newgeo;
  end;

  -- the geometry mark of frame n is read only here
  if pyr[bufof(n)].state != S_EMPTY then undefine pyr[bufof(n)].newgeo; end;
end;

procedure table_cut();
begin
  assert tbl = T_RUN "cut without a running batch";
  tbl := T_CUT;
end;

procedure table_abort();
begin
  assert tbl = T_RUN | tbl = T_CUT "abort without a running batch";
  if tbl_mode != 0 then
    clear_store(rec[halfof(tbl_frame)]);
  end;
  tbl := T_ABORT;
end;

-- buffer manager

function ignoring() : boolean;
begin
  if PLANTED_FAULT = 3 & ab = AB_HOLD then return false; end;
  return ab != AB_RUN;
end;

procedure publish(x : desc_r);
begin
  assert d_taken "descriptor replaced before the forwarder latched the previous one";
  assert !fwd_fresh "previous descriptor was never sent";
  d := x;
  d_taken := false;
  fwd_fresh := true;
end;

procedure try_publish_queued();
begin
  if q_on & (d_taken | PLANTED_FAULT = 5) then
    assert q.frame = inc(d.frame) "descriptors out of frame order";
    publish(q);
    q_on := false;
    undefine q;
  end;
end;

procedure batch_cut();
begin
  bst := B_CUT;
  table_cut();
end;

procedure forget_batch();
begin
  bst := B_IDLE;
  undefine bframe;
  undefine bmode;
  undefine bforced;
end;

procedure forget_pending();
begin
  pend_on := false;
  undefine pend_frame;
  undefine pend_err;
  undefine pend_wr;
  undefine pend_wrerr;
  undefine pend_cand;
  undefine pend_te;
  undefine pend_newgeo;
end;

procedure mgr_frame_start(te : boolean; newgeo : boolean);
var m : frame_t;
begin
  if ignoring() then return; end;
  if cap_on then error "frame start inside a frame"; end;
  m := fc;

  -- A batch two frames back still reads candidate half m mod 2, which this
  -- frame is about to overwrite, so it is aborted.
  if bst = B_RUN then
    if bframe != dec(m) then error "uncut batch at frame start"; end;
  elsif bst = B_CUT then
    if bframe = dec(dec(m)) & PLANTED_FAULT != 1 then
      cover "batch aborted at the frame start two frames on" true;
      bst := B_ABORT;
      table_abort();
      if last_ok & last_frame = bframe then
        last_ok := false;
        undefine last_frame;
      end;
    end;
  end;

  tag_frame := m;
  tag_te := te;
  tag_newgeo := newgeo;
  fc := inc(m);
  cap_on := true;
  cap_frame := m;
  cut_passed := false;
end;

procedure mgr_cutoff_line();
begin
  if ignoring() then return; end;
  if !cap_on then error "cutoff line outside a frame"; end;
  cut_passed := true;
  if bst = B_RUN then
    if bframe = dec(cap_frame) then batch_cut(); end;
  end;
end;

procedure mgr_frame_end(err : boolean);
var m : frame_t;
    p : frame_t;
    x : desc_r;
    skipped : boolean;
begin
  if ignoring() then return; end;
  if !cap_on then error "frame end outside a frame"; end;
  m := cap_frame;
  p := dec(m);
  skipped := false;

  -- cut the batch of the previous frame
  if bst = B_RUN then
    if bframe != p then error "running batch is not of the previous frame"; end;
    batch_cut();
  end;

  -- drop the previous frame if its batch never started
  if pend_on then
    if pend_frame != p then error "pending frame is not the previous frame"; end;
    skipped := true;
    if pyr[bufof(p)].state != S_EMPTY then undefine pyr[bufof(p)].newgeo; end;
    cover "frame dropped before its batch started" true;
    if !pend_wr & PLANTED_FAULT != 2 then owed := owed + 1; end;
    forget_pending();
    last_ok := false;
    undefine last_frame;
  end;
  if cd_expected then error "candidates of the previous frame never came"; end;

  -- the block sent after this frame must be published now
  if d.frame != p then
    if !d_taken then error "forwarder has not latched the previous descriptor"; end;
    if q_on then
      try_publish_queued();
    elsif skipped then
      cover "empty late block for a dropped frame" true;
      x.frame := p;
      x.resumed := false;
      x.recs := false;
      publish(x);
    elsif bst != B_IDLE & bframe = p then
      cover "empty late block for an unfinished batch" true;
      x.frame := p;
      x.resumed := false;
      x.recs := false;
      bforced := true;
      publish(x);
    else
      error "no source for the block of the previous frame";
    end;
    if d.frame != p then error "block of the previous frame not published"; end;
  end;

  -- this frame waits for its batch
  pend_on := true;
  pend_frame := m;
  pend_err := err;
  pend_wr := false;
  pend_wrerr := false;
  pend_cand := false;
  pend_te := tag_te;
  pend_newgeo := tag_newgeo;
  undefine tag_te;
  undefine tag_newgeo;
  cd_expected := true;
  cap_on := false;
  undefine cap_frame;
  cut_passed := false;
end;

procedure mgr_cand_done();
begin
  if ignoring() then return; end;
  if !cd_expected then error "candidates done without a frame"; end;
  cd_expected := false;
  if pend_on then pend_cand := true; end;
end;

procedure mgr_frame_written(err : boolean);
begin
  if ignoring() then return; end;
  if owed > 0 then
    cover "late marker of a dropped frame" true;
    owed := owed - 1;
  elsif pend_on & !pend_wr then
    pend_wr := true;
    pend_wrerr := err;
  else
    error "frame written without a frame being written";
  end;
end;

procedure mgr_batch_done();
var x : desc_r;
begin
  if bst != B_RUN & bst != B_CUT then error "batch done without a batch"; end;
  if !bforced then
    if q_on then error "two finished blocks waiting"; end;
    x.frame := bframe;
    x.resumed := false;
    x.recs := bmode != 0;
    q_on := true;
    q := x;
    if !d_taken then cover "finished block waits for the forwarder" true; end;
    try_publish_queued();
  elsif bmode != 0 then
    -- records of a block already sent empty are never read
    clear_store(rec[halfof(bframe)]);
  end;
  forget_batch();
end;

procedure mgr_block_start();
begin
  if ignoring() then return; end;
  if in_block then error "block start inside a block"; end;
  if d_taken then error "block start without a new descriptor"; end;
  in_block := true;
  d_taken := true;
  if d.recs then
    fwd_reading := true;
    fwd_half := halfof(d.frame);
  end;
  try_publish_queued();
end;

procedure mgr_block_end();
begin
  if ignoring() then return; end;
  if !in_block then error "block end outside a block"; end;
  in_block := false;
  fwd_reading := false;
  undefine fwd_half;
end;

-- start the batch of the pending frame

function pending_mode() : mode_t;
begin
  if pend_err | pend_wrerr | !pend_te then return 0; end;
  if last_ok then
    if last_frame = dec(pend_frame) & !pend_newgeo then return 2; end;
  end;
  return 1;
end;

function pending_ready() : boolean;
begin
  if !pend_wr then return false; end;
  if pending_mode() = 0 then return true; end;
  if !pend_cand then return false; end;
  if fwd_reading then
    if fwd_half = halfof(pend_frame) then return false; end;
  end;
  return true;
end;

rule "start batch"
  ab = AB_RUN & bst = B_IDLE & pend_on & pending_ready()
==>
var n : frame_t;
    mode : mode_t;
begin
  n := pend_frame;
  mode := pending_mode();
  bst := B_RUN;
  bframe := n;
  bmode := mode;
  bforced := false;
  if !(pend_err | pend_wrerr) then
    last_ok := true;
    last_frame := n;
  else
    last_ok := false;
    undefine last_frame;
  end;
  forget_pending();
  table_start(n, mode);

  -- the cut point of frame n+1 may have passed already
  if mode = 2 then cover "tracking batch" true; end;
  if cap_on & cut_passed then
    if cap_frame = inc(n) then
      cover "batch starts after its cutoff line" true;
      batch_cut();
    end;
  end;
end;

rule "frame-start abort finished"
  ab = AB_RUN & bst = B_ABORT & tbl = T_IDLE
==>
begin
  forget_batch();
end;

-- clock loss, abort and return

rule "loss seen"
  lost & (ab = AB_RUN | ab = AB_HOLD)
==>
begin
  ab := AB_TABLE;
  if cap_on then cover "loss during capture" true; end;
  if in_block then cover "loss during a block" true; end;
  if bst = B_RUN | bst = B_CUT then
    cover "loss during a batch" true;
    bst := B_ABORT;
    table_abort();
  end;
end;

ruleset popped : boolean do
rule "table idle, flush"
  ab = AB_TABLE & (bst != B_ABORT | tbl = T_IDLE)
==>
begin
  forget_batch();
  ab := AB_FLUSH;
  flush := true;

  -- the SRAM side drops the write FIFO, and one marker may be in flight
  if popped & mq_n > 0 then stray := true; end;
  mq_n := 0;
  undefine mq;

  -- every frame being written or waiting for its batch is invalid
  forget_pending();
  cap_on := false;
  undefine cap_frame;
  cut_passed := false;
  cd_expected := false;
  owed := 0;
  last_ok := false;
  undefine last_frame;
  q_on := false;
  undefine q;
end;
end;

rule "sensor side reset"
  ab = AB_FLUSH
==>
var x : desc_r;
begin
  ab := AB_RESET;
  pclk_rst := true;
  spurious := 1;
  env_cap := false;
  undefine env_frame;
  env_cut := false;
  cd_due := false;
  undefine cd_frame;
  fwd := F_IDLE;
  undefine fwd_frame;
  undefine fwd_block;
  fwd_recs := false;
  fwd_fresh := false;
  for b : buf_t do
    if pyr[b].state = S_WRITING then clear_store(pyr[b]); end;
  end;
  for h : half_t do
    if cand[h].state = S_WRITING then clear_store(cand[h]); end;
  end;
  in_block := false;
  fwd_reading := false;
  undefine fwd_half;

  -- load the resumed descriptor
  x.frame := dec(fc);
  x.resumed := true;
  x.recs := false;
  d_taken := true;
  publish(x);
end;

procedure release_sides();
begin
  pclk_rst := false;
  flush := false;
end;

rule "clock back, hold-off"
  ab = AB_RESET & !lost & !stray
==>
begin
  ab := AB_HOLD;
  if PLANTED_FAULT = 4 then release_sides(); end;
end;

rule "hold-off over, release"
  ab = AB_HOLD
==>
begin
  ab := AB_RUN;
  spurious := 0;
  release_sides();
end;

-- clock monitor

rule "clock lost"
  !lost
==>
begin
  lost := true;
end;

-- The return takes 1,024 cycles of clean toggling, far longer than the
-- abort, so the clock comes back only once the sensor side is in reset.
rule "clock returns"
  lost & ab = AB_RESET
==>
begin
  lost := false;
end;

-- Every event of a sensor side that is out of reset must find the manager
-- running, because an ignored frame start loses the count of frames.
procedure check_running();
begin
  assert ab = AB_RUN "manager ignores an event of a sensor side out of reset";
end;

-- sensor side, with any committed settings at the frame start

ruleset te : boolean; newgeo : 0..GEOMETRY_CHANGES do
rule "frame start"
  !lost & !pclk_rst & !env_cap
==>
var b : buf_t;
begin
  check_running();
  mgr_frame_start(te, newgeo = 1);

  -- the pclk side takes the tag over the handshake
  env_cap := true;
  env_frame := tag_frame;
  b := bufof(tag_frame);
  env_cut := false;
  assert !table_reads_pyr(b) "writer starts on a buffer claimed by a batch";
  assert !table_holds_half(halfof(env_frame)) "corner detector starts on a candidate half held by a batch";
  pyr[b].state := S_WRITING;
  pyr[b].frame := env_frame;
  pyr[b].newgeo := tag_newgeo;
  cand[halfof(env_frame)].state := S_WRITING;
  cand[halfof(env_frame)].frame := env_frame;
  undefine cand[halfof(env_frame)].newgeo;
end;
end;

rule "cutoff line"
  !lost & !pclk_rst & env_cap & !env_cut
==>
begin
  check_running();
  env_cut := true;
  mgr_cutoff_line();
end;

ruleset err : boolean; fifo_err : boolean do
rule "frame end"
  !lost & !pclk_rst & env_cap & !cd_due & fwd = F_IDLE & mq_n < 2 & !(err & fifo_err)
==>
begin
  check_running();
  mgr_frame_end(err);
  mq[mq_n].frame := env_frame;
  mq[mq_n].err := err | fifo_err;
  mq_n := mq_n + 1;
  cd_due := true;
  cd_frame := env_frame;
  fwd := F_DUE;
  fwd_frame := env_frame;
  env_cap := false;
  undefine env_frame;
  env_cut := false;
end;
end;

rule "candidates done"
  !lost & !pclk_rst & cd_due
==>
begin
  check_running();
  if cand[halfof(cd_frame)].state = S_WRITING then
    if cand[halfof(cd_frame)].frame = cd_frame then
      cand[halfof(cd_frame)].state := S_DONE;
    end;
  end;
  cd_due := false;
  undefine cd_frame;
  mgr_cand_done();
end;

rule "block start"
  !lost & !pclk_rst & fwd = F_DUE
==>
begin
  check_running();

  -- order: the block after frame m holds frame m-1
  assert fwd_fresh "forwarder found no new descriptor";
  assert d.frame = dec(fwd_frame) "block is not that of the frame before";
  fwd_block := d.frame;
  fwd_fresh := false;

  -- data and ownership of the record half
  fwd_recs := d.recs;
  if d.recs then
    assert rec[halfof(d.frame)].state = S_DONE "forwarder reads a record half that is not complete";
    assert rec[halfof(d.frame)].frame = d.frame "forwarder reads records of another frame";
  end;
  fwd := F_BLOCK;
  mgr_block_start();
end;

rule "block end"
  !lost & !pclk_rst & fwd = F_BLOCK
==>
begin
  check_running();

  -- records already sent are of no further interest
  if fwd_recs then clear_store(rec[halfof(fwd_block)]); end;
  fwd := F_IDLE;
  undefine fwd_frame;
  undefine fwd_block;
  fwd_recs := false;
  mgr_block_end();
end;

-- A reset of a pulse source can give one pulse on any event line. The RTL
-- sees it a few cycles after the request, inside the reset step, but the
-- model lets it come as late as the end of the hold-off.

ruleset k : 0..5 do
rule "spurious pulse"
  spurious > 0
==>
begin
  spurious := 0;
  if ab = AB_HOLD then cover "spurious pulse in the hold-off" true; end;
  switch k
    case 0: mgr_frame_start(true, false);
    case 1: mgr_cutoff_line();
    case 2: mgr_frame_end(false);
    case 3: mgr_cand_done();
    case 4: mgr_block_start();
    case 5: mgr_block_end();
  end;
end;
end;

-- SRAM side

rule "frame written"
  mq_n > 0 & !flush
==>
var x : marker_r;
begin
  x := mq[0];
  mq[0] := mq[1];
  undefine mq[1];
  mq_n := mq_n - 1;

  -- a buffer with an error is left empty, so reading it is caught
  if pyr[bufof(x.frame)].state = S_WRITING then
    if pyr[bufof(x.frame)].frame = x.frame then
      if x.err then
        clear_store(pyr[bufof(x.frame)]);
      else
        pyr[bufof(x.frame)].state := S_DONE;
      end;
    end;
  end;
  mgr_frame_written(x.err);
end;

ruleset err : boolean do
rule "stray frame written"
  stray
==>
begin
  stray := false;
  cover "marker in flight at the flush" true;
  mgr_frame_written(err);
end;
end;

-- point table

rule "batch done"
  tbl = T_RUN | tbl = T_CUT
==>
begin
  if tbl_mode != 0 then
    rec[halfof(tbl_frame)].state := S_DONE;
  end;
  tbl := T_IDLE;
  undefine tbl_frame;
  undefine tbl_mode;
  mgr_batch_done();
end;

rule "abort acknowledged"
  tbl = T_ABORT
==>
begin
  tbl := T_IDLE;
  undefine tbl_frame;
  undefine tbl_mode;
end;

-- ownership at every state

invariant "a pyramid buffer being written is never read"
  forall b : buf_t do
    table_reads_pyr(b) -> pyr[b].state != S_WRITING
  end;

invariant "a candidate half being written is never read"
  forall h : half_t do
    table_holds_half(h) -> cand[h].state != S_WRITING
  end;

invariant "a record half being read is never written"
  forall h : half_t do
    (fwd = F_BLOCK & fwd_recs) -> (halfof(fwd_block) = h -> !table_holds_half(h))
  end;

liveness "every abort and every batch ends"
  CHECK_LIVENESS = 0 | (ab = AB_RUN & bst = B_IDLE);

startstate "system reset"
begin
  lost := false;

  ab := AB_RUN;
  fc := 0;
  cap_on := false;
  cut_passed := false;
  tag_frame := NF - 1;
  tag_te := true;
  tag_newgeo := false;
  cd_expected := false;
  forget_pending();
  owed := 0;
  last_ok := false;
  forget_batch();
  in_block := false;
  fwd_reading := false;
  q_on := false;

  pclk_rst := false;
  flush := false;
  spurious := 0;
  env_cap := false;
  env_cut := false;
  cd_due := false;
  mq_n := 0;
  stray := false;
  tbl := T_IDLE;
  fwd := F_IDLE;
  fwd_recs := false;
  fwd_fresh := false;
  for b : buf_t do clear_store(pyr[b]); end;
  for h : half_t do clear_store(cand[h]); clear_store(rec[h]); end;

  -- first descriptor, frame number 0xFFF and no batch
  d.frame := NF - 1;
  d.resumed := false;
  d.recs := false;
  d_taken := false;
  fwd_fresh := true;
end;
