-- =====================================================================
-- sge_context.m
-- Engine context save and load pipeline, cycle by cycle
-- =====================================================================

-- The rule "clock" moves every register by one eng_clk cycle. The other
-- rules are inputs that arrive between two edges: descriptors and
-- completions at the block ports, read beats and end-of-job mark pulses.
-- A context is a residue, written as the number of job bytes it covers,
-- and a byte offset, both counted in beats from the original start.

const
  ENGINES    : 2;
  JOBS       : 3;
  TAGS       : 2;
  BEATS      : 3;
  SLOTS      : 2;
  GATHER     : 2;
  CPLQ       : 1;
  MAX_FAULTS : 2;

type
  engine_t : 0..ENGINES-1;
  job_t    : 0..JOBS-1;
  tag_t    : 0..TAGS-1;
  count_t  : 0..BEATS;
  sw_t     : enum { SW_IDLE, SW_OUT, SW_FAULTED, SW_DONE };
  phase_t  : enum { EP_IDLE, EP_RUN, EP_COMBINE_1, EP_COMBINE_2, EP_SAVE,
                    EP_SAVE_WAIT, EP_END };

  context_t : record
    covered : count_t;
    off     : count_t;
    bad     : boolean;
  end;

  record_t : record
    valid  : boolean;
    eng    : engine_t;
    job    : job_t;
    resume : boolean;
    start  : count_t;
  end;

  load_t : record
    valid : boolean;
    tag   : tag_t;
    ctx   : context_t;
  end;

  slot_t : record
    job    : job_t;
    resume : boolean;
    start  : count_t;
    ctx    : context_t;
  end;

  beat_t : record
    valid : boolean;
    fault : boolean;
  end;

  save_t : record
    valid : boolean;
    job   : job_t;
    ctx   : context_t;
  end;

  completion_t : record
    job    : job_t;
    fault  : boolean;
    bytes  : count_t;
    ctx    : context_t;
  end;

  engine_state_t : record
    -- partition input registers
    rec_in     : record_t;
    ctx_in     : load_t;
    -- descriptor slots
    slot       : array [0..SLOTS-1] of slot_t;
    slots      : 0..SLOTS;
    -- job registers
    phase      : phase_t;
    job        : job_t;
    resume     : boolean;
    start      : count_t;
    residue    : context_t;
    arrived    : count_t;
    consumed   : count_t;
    folded     : count_t;
    stop       : boolean;
    -- datapath: landing, gather buffer, fold window
    land       : beat_t;
    gather     : 0..GATHER;
    fold       : boolean;
    -- combine registers
    t_length   : count_t;
    combined   : context_t;
    -- save output register and credit
    save_out   : save_t;
    save_credit : boolean;
    -- completion queue and marks
    cpl        : array [0..CPLQ-1] of completion_t;
    cpls       : 0..CPLQ;
    marks      : 0..CPLQ+1;
    done       : 0..CPLQ+1;
  end;

var
  -- software and reference
  sw          : array [job_t] of sw_t;
  sw_bytes    : array [job_t] of count_t;
  faults      : 0..MAX_FAULTS;
  saved_by    : array [tag_t] of job_t;
  unsaved     : array [job_t] of boolean;

  -- dispatcher
  pending     : array [engine_t] of array [0..JOBS-1] of record_t;
  pendings    : array [engine_t] of 0..JOBS;
  dsp_credit  : array [engine_t] of 0..SLOTS;

  -- fault-store load pipeline and broadcast
  load_req    : record_t;
  load_read   : record_t;
  load_out    : record_t;
  load_data   : load_t;
  bcast_1     : record_t;
  bcast_1_ctx : load_t;
  bcast_2     : record_t;
  bcast_2_ctx : load_t;

  -- fault store
  save_in     : array [engine_t] of save_t;
  credit_out  : array [engine_t] of boolean;
  store       : array [tag_t] of context_t;

  -- completion port
  cpl_fifo    : array [0..JOBS-1] of completion_t;
  cpl_count   : 0..JOBS;

  eng         : array [engine_t] of engine_state_t;

-- ---------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------

function tag_of(j : job_t) : tag_t;
begin
  return j % TAGS;
end;

function beats_of(e : engine_t) : count_t;
begin
  return BEATS - eng[e].start;
end;

procedure clear_record(var r : record_t);
begin
  r.valid := false;
  undefine r.eng;
  undefine r.job;
  undefine r.resume;
  undefine r.start;
end;

procedure clear_load(var l : load_t);
begin
  l.valid := false;
  undefine l.tag;
  undefine l.ctx;
end;

procedure clear_save(var s : save_t);
begin
  s.valid := false;
  undefine s.job;
  undefine s.ctx;
end;

procedure clear_beat(var b : beat_t);
begin
  b.valid := false;
  undefine b.fault;
end;

procedure idle_engine(e : engine_t);
begin
  eng[e].phase := EP_IDLE;
  undefine eng[e].job;
  undefine eng[e].resume;
  undefine eng[e].start;
  undefine eng[e].residue;
  undefine eng[e].arrived;
  undefine eng[e].consumed;
  undefine eng[e].folded;
  undefine eng[e].stop;
  undefine eng[e].t_length;
  undefine eng[e].combined;
end;

procedure reset_all();
begin
  for j : job_t do
    sw[j] := SW_IDLE;
    sw_bytes[j] := 0;
  end;
  faults := 0;
  undefine saved_by;
  for j : job_t do
    unsaved[j] := false;
  end;
  undefine pending;
  for e : engine_t do
    pendings[e] := 0;
    dsp_credit[e] := SLOTS;
    clear_save(save_in[e]);
    credit_out[e] := false;

    clear_record(eng[e].rec_in);
    clear_load(eng[e].ctx_in);
    undefine eng[e].slot;
    eng[e].slots := 0;
    idle_engine(e);
    clear_beat(eng[e].land);
    eng[e].gather := 0;
    eng[e].fold := false;
    clear_save(eng[e].save_out);
    eng[e].save_credit := false;
    undefine eng[e].cpl;
    eng[e].cpls := 0;
    eng[e].marks := 0;
    eng[e].done := 0;
  end;
  clear_record(load_req);
  clear_record(load_read);
  clear_record(load_out);
  clear_load(load_data);
  clear_record(bcast_1);
  clear_load(bcast_1_ctx);
  clear_record(bcast_2);
  clear_load(bcast_2_ctx);
  undefine store;
  undefine cpl_fifo;
  cpl_count := 0;
end;

-- ---------------------------------------------------------------------
-- Inputs between clock edges
-- ---------------------------------------------------------------------

-- A tag is reused only after the job that last held it is done.
ruleset j : job_t; e : engine_t do
  rule "software submits job"
    (sw[j] = SW_FAULTED
     | (sw[j] = SW_IDLE
        & (j = 0 | sw[j = 0 ? 0 : j-1] != SW_IDLE)
        & (j < TAGS | sw[j < TAGS ? 0 : j-TAGS] = SW_DONE)))
  ==>
  var
    r : record_t;
  begin
    r.valid := true;
    r.eng := e;
    r.job := j;
    r.resume := sw[j] = SW_FAULTED;
    r.start := sw_bytes[j];
    pending[e][pendings[e]] := r;
    pendings[e] := pendings[e] + 1;
    sw[j] := SW_OUT;
  end;
end;

ruleset e : engine_t; fault : boolean do
  rule "read beat arrives"
    eng[e].phase = EP_RUN & !eng[e].stop & !eng[e].land.valid
    & eng[e].arrived < beats_of(e)
    & (!fault | faults < MAX_FAULTS)
  ==>
  begin
    eng[e].land.valid := true;
    eng[e].land.fault := fault;
    if fault then
      faults := faults + 1;
    end;
    eng[e].arrived := eng[e].arrived + 1;
  end;
end;

ruleset e : engine_t do
  rule "both end marks leave the ports"
    eng[e].marks > 0
  ==>
  begin
    eng[e].marks := eng[e].marks - 1;
    eng[e].done := eng[e].done + 1;
  end;
end;

rule "software takes completion"
  cpl_count > 0
==>
var
  c : completion_t;
begin
  c := cpl_fifo[0];
  for i := 0 to JOBS-1 do
    if i+1 < cpl_count then
      cpl_fifo[i] := cpl_fifo[i+1];
    else
      undefine cpl_fifo[i];
    end;
  end;
  cpl_count := cpl_count - 1;

  assert sw[c.job] = SW_OUT "ownership: completion for a job software does not wait for";
  assert !c.ctx.bad & c.ctx.covered = c.bytes "data: CRC does not cover the bytes consumed";
  if c.fault then
    assert !isundefined(saved_by[tag_of(c.job)])
           & saved_by[tag_of(c.job)] = c.job
           & store[tag_of(c.job)].off = c.bytes
           & store[tag_of(c.job)].covered = c.bytes
           & !store[tag_of(c.job)].bad
      "data: fault store does not hold the faulted job's context";
    sw[c.job] := SW_FAULTED;
    sw_bytes[c.job] := c.bytes;
  else
    assert c.bytes = BEATS "data: OK completion short of the job length";
    sw[c.job] := SW_DONE;
  end;
end;

rule "software starts over"
  forall j : job_t do sw[j] = SW_DONE end
==>
begin
  assert !load_req.valid & !load_read.valid & !load_out.valid & !bcast_1.valid & !bcast_2.valid
         & forall e : engine_t do
             eng[e].phase = EP_IDLE & eng[e].slots = 0 & eng[e].cpls = 0 & eng[e].done = 0
             & !eng[e].rec_in.valid & !eng[e].save_out.valid & !save_in[e].valid & pendings[e] = 0
           end
    "ownership: state left behind after every job finished";
  reset_all();
end;

-- ---------------------------------------------------------------------
-- Clock
-- ---------------------------------------------------------------------

-- Stages are updated from the end of each pipeline to its start, so each
-- register reads the value its source held before the edge.
rule "clock"
  true
==>
var
  c         : completion_t;
  s         : slot_t;
  winner    : 0..ENGINES;
  save_pulse   : array [engine_t] of save_t;
  credit_pulse : array [engine_t] of boolean;
begin
  -- pulses that cross between the engines and the top
  for e : engine_t do
    save_pulse[e] := eng[e].save_out;
    clear_save(eng[e].save_out);
    credit_pulse[e] := credit_out[e];
  end;

  -- engine: completion queue to the top
  for e : engine_t do
    if eng[e].cpls > 0 & eng[e].done > 0 then
      c := eng[e].cpl[0];
      for i := 0 to CPLQ-1 do
        if i+1 < eng[e].cpls then
          eng[e].cpl[i] := eng[e].cpl[i+1];
        else
          undefine eng[e].cpl[i];
        end;
      end;
      eng[e].cpls := eng[e].cpls - 1;
      eng[e].done := eng[e].done - 1;
      if c.fault then
        assert !unsaved[c.job] "order: FAULT completion before its save is written";
      end;
      cpl_fifo[cpl_count] := c;
      cpl_count := cpl_count + 1;
    end;
  end;

  -- engine: job control
  for e : engine_t do
    switch eng[e].phase

    case EP_END:
      c.job := eng[e].job;
      c.fault := eng[e].stop;
      c.bytes := eng[e].start + eng[e].consumed;
      if eng[e].resume then
        c.ctx := eng[e].combined;
      else
        c.ctx.covered := eng[e].folded;
        c.ctx.bad := false;
      end;
      c.ctx.off := c.bytes;
      eng[e].cpl[eng[e].cpls] := c;
      eng[e].cpls := eng[e].cpls + 1;
      if !eng[e].stop then
        eng[e].marks := eng[e].marks + 1;
      end;
      idle_engine(e);

    case EP_SAVE_WAIT:
      if eng[e].save_credit then
        eng[e].save_credit := false;
        eng[e].phase := EP_END;
      end;

    case EP_SAVE:
      eng[e].save_out.valid := true;
      eng[e].save_out.job := eng[e].job;
      if eng[e].resume then
        eng[e].save_out.ctx := eng[e].combined;
      else
        eng[e].save_out.ctx.covered := eng[e].folded;
        eng[e].save_out.ctx.bad := false;
      end;
      eng[e].save_out.ctx.off := eng[e].start + eng[e].consumed;
      eng[e].phase := EP_SAVE_WAIT;
      eng[e].marks := eng[e].marks + 1;

    -- reduction, xor and select: the fold register must not have moved
    -- since the multiply sampled its length
    case EP_COMBINE_2:
      eng[e].combined.covered := eng[e].residue.covered + eng[e].t_length;
      eng[e].combined.bad := eng[e].residue.bad | eng[e].t_length != eng[e].folded;
      eng[e].combined.off := eng[e].start + eng[e].consumed;
      eng[e].phase := eng[e].stop ? EP_SAVE : EP_END;

    -- 32x32 carry-less multiply by x^(8L)
    case EP_COMBINE_1:
      eng[e].t_length := eng[e].folded;
      eng[e].phase := EP_COMBINE_2;

    case EP_RUN:
      -- fold stage
      if eng[e].fold then
        eng[e].folded := eng[e].folded + 1;
      end;

      -- fold window from the gather buffer
      eng[e].fold := eng[e].gather > 0;
      if eng[e].gather > 0 then
        eng[e].gather := eng[e].gather - 1;
      end;

      -- packer: a faulted beat stops the job and is dropped
      if eng[e].land.valid & !eng[e].stop then
        if eng[e].land.fault then
          eng[e].stop := true;
          unsaved[eng[e].job] := true;
          clear_beat(eng[e].land);
        elsif eng[e].gather < GATHER then
          eng[e].gather := eng[e].gather + 1;
          eng[e].consumed := eng[e].consumed + 1;
          clear_beat(eng[e].land);
        end;
      end;

      -- stall until every earlier beat has been folded
      if !eng[e].fold & eng[e].gather = 0 & !eng[e].land.valid
         & (eng[e].stop | eng[e].arrived = beats_of(e)) then
        if eng[e].resume then
          eng[e].phase := EP_COMBINE_1;
        elsif eng[e].stop then
          eng[e].phase := EP_SAVE;
        else
          eng[e].phase := EP_END;
        end;
      end;

    case EP_IDLE:
      if eng[e].slots > 0 & eng[e].cpls < CPLQ then
        s := eng[e].slot[0];
        for i := 0 to SLOTS-1 do
          if i+1 < eng[e].slots then
            eng[e].slot[i] := eng[e].slot[i+1];
          else
            undefine eng[e].slot[i];
          end;
        end;
        eng[e].slots := eng[e].slots - 1;
        dsp_credit[e] := dsp_credit[e] + 1;

        eng[e].phase := EP_RUN;
        eng[e].job := s.job;
        eng[e].resume := s.resume;
        eng[e].start := s.start;
        if s.resume then
          assert !s.ctx.bad & s.ctx.covered = s.ctx.off & s.ctx.off = s.start
            "data: restored context does not match the resume start";
          eng[e].residue := s.ctx;
        else
          undefine eng[e].residue;
        end;
        eng[e].arrived := 0;
        eng[e].consumed := 0;
        eng[e].folded := 0;
        eng[e].stop := false;
      end;
    end;
  end;

  -- engine: input registers to the slot table
  for e : engine_t do
    if eng[e].rec_in.valid then
      assert eng[e].rec_in.resume = eng[e].ctx_in.valid
        "ownership: resume record and context load arrive apart";
      assert eng[e].slots < SLOTS "ownership: record without a descriptor credit";
      s.job := eng[e].rec_in.job;
      s.resume := eng[e].rec_in.resume;
      s.start := eng[e].rec_in.start;
      if eng[e].rec_in.resume then
        assert eng[e].ctx_in.tag = tag_of(eng[e].rec_in.job)
          "ownership: context of another tag";
        s.ctx := eng[e].ctx_in.ctx;
      else
        undefine s.ctx;
      end;
      eng[e].slot[eng[e].slots] := s;
      eng[e].slots := eng[e].slots + 1;
    else
      assert !eng[e].ctx_in.valid "ownership: context load without its resume record";
    end;
  end;

  -- broadcast: second register to the partition inputs
  for e : engine_t do
    clear_record(eng[e].rec_in);
    clear_load(eng[e].ctx_in);
  end;
  if bcast_2.valid then
    eng[bcast_2.eng].rec_in := bcast_2;
  end;
  if bcast_2_ctx.valid then
    eng[bcast_2.valid ? bcast_2.eng : 0].ctx_in := bcast_2_ctx;
  end;
  bcast_2 := bcast_1;
  bcast_2_ctx := bcast_1_ctx;
  clear_record(bcast_1);
  clear_load(bcast_1_ctx);

  -- fault store: the save wins the port, the load waits a cycle
  winner := ENGINES;
  for e : engine_t do
    if save_in[e].valid & winner = ENGINES then
      winner := e;
    end;
  end;
  for e : engine_t do
    credit_out[e] := false;
  end;

  -- load: SRAM output register to the first broadcast register
  if load_out.valid then
    bcast_1 := load_out;
    bcast_1_ctx := load_data;
  end;
  clear_record(load_out);
  clear_load(load_data);
  if load_read.valid then
    load_out := load_read;
    load_data.valid := true;
    load_data.tag := tag_of(load_read.job);
    load_data.ctx := store[tag_of(load_read.job)];
  end;
  clear_record(load_read);
  if load_req.valid & winner = ENGINES then
    load_read := load_req;
    clear_record(load_req);
  end;

  if winner < ENGINES then
    store[tag_of(save_in[winner].job)] := save_in[winner].ctx;
    saved_by[tag_of(save_in[winner].job)] := save_in[winner].job;
    unsaved[save_in[winner].job] := false;
    clear_save(save_in[winner]);
    credit_out[winner] := true;
  end;

  -- engine save register to the top, credit back to the engine
  for e : engine_t do
    if credit_pulse[e] then
      assert eng[e].phase = EP_SAVE_WAIT & !eng[e].save_credit "ownership: save credit that no save waits for";
      eng[e].save_credit := true;
    end;
    if save_pulse[e].valid then
      assert !save_in[e].valid "ownership: save without a save credit";
      save_in[e] := save_pulse[e];
    end;
  end;

  -- dispatcher: one record per cycle, held while a resume reads its context
  if !load_req.valid & !load_read.valid & !load_out.valid & !bcast_1.valid then
    for e : engine_t do
      if pendings[e] > 0 & dsp_credit[e] > 0 & !load_req.valid & !bcast_1.valid then
        if pending[e][0].resume then
          load_req := pending[e][0];
        else
          bcast_1 := pending[e][0];
        end;
        dsp_credit[e] := dsp_credit[e] - 1;
        for i := 0 to JOBS-1 do
          if i+1 < pendings[e] then
            pending[e][i] := pending[e][i+1];
          else
            undefine pending[e][i];
          end;
        end;
        pendings[e] := pendings[e] - 1;
      end;
    end;
  end;
end;

startstate "reset"
begin
  reset_all();
end;

-- ---------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------

invariant "ownership: one job per tag outstanding"
  forall j : job_t do
    forall k : job_t do
      (j != k & tag_of(j) = tag_of(k)) -> !(sw[j] = SW_OUT & sw[k] = SW_OUT)
    end
  end;

cover "save and load meet at the fault store"
  load_req.valid & exists e : engine_t do save_in[e].valid end;

cover "resumed job faults again"
  exists e : engine_t do eng[e].phase = EP_COMBINE_1 & eng[e].stop end;

cover "fault found with bytes still to fold"
  exists e : engine_t do
    eng[e].phase = EP_RUN & eng[e].stop & (eng[e].fold | eng[e].gather > 0)
  end;

cover "both engines save in one cycle"
  forall e : engine_t do save_in[e].valid end;
