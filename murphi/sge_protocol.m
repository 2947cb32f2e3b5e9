-- =====================================================================
-- sge_protocol.m
-- Fault, resume and fence messages of Alee-SGE
-- =====================================================================

-- Each job has its own tag, and a resume reuses the tag of the job it
-- resumes. A job has BEATS descriptors of one beat each, so a beat index
-- is also a descriptor index and a byte offset in beats.

const
  ENGINES    : 2;
  JOBS       : 3;
  BEATS      : 2;
  LANDING    : 1;
  SLOTS      : 2;
  RESERVED   : 2;
  WRQ        : 1;
  CPLQ       : 1;
  MAX_FAULTS : 2;

type
  engine_t : scalarset(ENGINES);
  job_t    : 0..JOBS-1;
  beat_t   : 0..BEATS-1;
  count_t  : 0..BEATS;
  port_t   : enum { PORT_A, PORT_B };
  status_t : enum { ST_OK, ST_FAULT };
  sw_t     : enum { SW_IDLE, SW_OUT, SW_FAULTED, SW_DONE };
  phase_t  : enum { EP_IDLE, EP_RUN, EP_ENDING };

  context_t : record
    covered : count_t;
    off   : count_t;
    bad   : boolean;
  end;

  read_t : record
    eng  : engine_t;
    job  : job_t;
    beat : beat_t;
  end;

  record_t : record
    job    : job_t;
    beat   : beat_t;
    first  : boolean;
    last   : boolean;
    resume : boolean;
    nodata : boolean;
    ctx    : context_t;
  end;

  landing_t : record
    job   : job_t;
    beat  : beat_t;
    fault : boolean;
  end;

  write_t : record
    job  : job_t;
    mark : boolean;
    dest : count_t;
    data : beat_t;
  end;

  completion_t : record
    job    : job_t;
    status : status_t;
    bytes  : count_t;
    covered : count_t;
    bad    : boolean;
  end;

  write_queue_t : record
    entry : array [0..WRQ-1] of write_t;
    count : 0..WRQ;
  end;

  job_state_t : record
    -- software view
    sw        : sw_t;
    bytes     : count_t;
    -- top: descriptor queue, scheduler, dispatcher, fence tracker
    live      : boolean;
    fence     : boolean;
    resume    : boolean;
    eng       : engine_t;
    start     : count_t;
    walked    : count_t;
    sent      : count_t;
    skip      : boolean;
    nodata    : array [beat_t] of boolean;
    waitfor   : array [job_t] of boolean;
    -- reference: jobs outstanding when this job was accepted
    before    : array [job_t] of boolean;
    -- reference: destination images
    dest_a    : array [beat_t] of boolean;
    dest_b    : array [beat_t] of boolean;
  end;

  engine_state_t : record
    slot      : array [0..SLOTS-1] of record_t;
    slots     : 0..SLOTS;
    land      : array [0..LANDING-1] of landing_t;
    lands     : 0..LANDING;
    phase     : phase_t;
    job       : job_t;
    ctx_off   : count_t;
    covered   : count_t;
    bad       : boolean;
    consumed  : count_t;
    faulted   : boolean;
    mark_req  : boolean;
    save_req  : boolean;
    save_wait : boolean;
    wq        : array [port_t] of write_queue_t;
    marks_out : array [port_t] of 0..CPLQ+1;
    done      : array [port_t] of 0..CPLQ+1;
    cpl       : array [0..CPLQ-1] of completion_t;
    cpls      : 0..CPLQ;
  end;

  save_t : record
    full : boolean;
    tag  : job_t;
    ctx  : context_t;
  end;

var
  job        : array [job_t] of job_state_t;
  queue      : array [engine_t] of record
                 entry : array [0..JOBS-1] of job_t;
                 count : 0..JOBS;
               end;
  rsp        : array [0..RESERVED-1] of read_t;
  rsps       : 0..RESERVED;
  eng        : array [engine_t] of engine_state_t;
  save_chan  : array [engine_t] of save_t;
  save_ack   : array [engine_t] of boolean;
  store      : array [job_t] of context_t;
  stored     : array [job_t] of boolean;
  unsaved    : array [job_t] of boolean;
  cpl_fifo   : array [0..JOBS-1] of completion_t;
  cpl_count  : 0..JOBS;
  faults     : 0..MAX_FAULTS;

-- ---------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------

function descriptors(j : job_t) : count_t;
begin
  return BEATS - job[j].start;
end;

function released(j : job_t) : boolean;
begin
  for k : job_t do
    if job[j].waitfor[k] then
      return false;
    end;
  end;
  return true;
end;

function walk_job(e : engine_t) : 0..JOBS;
begin
  for i := 0 to JOBS-1 do
    if i < queue[e].count then
      if job[queue[e].entry[i]].walked < descriptors(queue[e].entry[i]) then
        return i;
      end;
    end;
  end;
  return JOBS;
end;

function job_in_write_path(j : job_t) : boolean;
begin
  for e : engine_t do
    for p : port_t do
      for i := 0 to WRQ-1 do
        if i < eng[e].wq[p].count then
          if eng[e].wq[p].entry[i].job = j then
            return true;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

procedure clear_job(j : job_t);
begin
  job[j].live := false;
  job[j].fence := false;
  job[j].resume := false;
  undefine job[j].eng;
  undefine job[j].start;
  undefine job[j].walked;
  undefine job[j].sent;
  undefine job[j].skip;
  undefine job[j].nodata;
  for k : job_t do
    job[j].waitfor[k] := false;
    job[j].before[k] := false;
  end;
end;

procedure push_write(e : engine_t; p : port_t; w : write_t);
begin
  assert eng[e].wq[p].count < WRQ "ownership: write beat without a merge credit";
  eng[e].wq[p].entry[eng[e].wq[p].count] := w;
  eng[e].wq[p].count := eng[e].wq[p].count + 1;
end;

procedure pop_slot(e : engine_t);
begin
  for i := 0 to SLOTS-1 do
    if i+1 < eng[e].slots then
      eng[e].slot[i] := eng[e].slot[i+1];
    else
      undefine eng[e].slot[i];
    end;
  end;
  eng[e].slots := eng[e].slots - 1;
end;

procedure pop_landing(e : engine_t);
begin
  for i := 0 to LANDING-1 do
    if i+1 < eng[e].lands then
      eng[e].land[i] := eng[e].land[i+1];
    else
      undefine eng[e].land[i];
    end;
  end;
  eng[e].lands := eng[e].lands - 1;
end;

procedure reset_engine(e : engine_t);
begin
  undefine eng[e].slot;
  eng[e].slots := 0;
  undefine eng[e].land;
  eng[e].lands := 0;
  eng[e].phase := EP_IDLE;
  undefine eng[e].job;
  undefine eng[e].ctx_off;
  undefine eng[e].covered;
  undefine eng[e].bad;
  undefine eng[e].consumed;
  eng[e].faulted := false;
  eng[e].mark_req := false;
  eng[e].save_req := false;
  eng[e].save_wait := false;
  for p : port_t do
    undefine eng[e].wq[p].entry;
    eng[e].wq[p].count := 0;
    eng[e].marks_out[p] := 0;
    eng[e].done[p] := 0;
  end;
  undefine eng[e].cpl;
  eng[e].cpls := 0;
  save_chan[e].full := false;
  undefine save_chan[e].tag;
  undefine save_chan[e].ctx;
  save_ack[e] := false;
end;

procedure reset_all();
begin
  for j : job_t do
    job[j].sw := SW_IDLE;
    job[j].bytes := 0;
    clear_job(j);
    for b : beat_t do
      job[j].dest_a[b] := false;
      job[j].dest_b[b] := false;
    end;
    undefine store[j];
    stored[j] := false;
    unsaved[j] := false;
  end;
  for e : engine_t do
    undefine queue[e].entry;
    queue[e].count := 0;
    reset_engine(e);
  end;
  undefine rsp;
  rsps := 0;
  undefine cpl_fifo;
  cpl_count := 0;
  faults := 0;
end;

-- ---------------------------------------------------------------------
-- Descriptor port and assignment
-- ---------------------------------------------------------------------

-- Assignment is a free choice of engine because the ENABLE register can
-- steer a job to any engine, whatever the load.
ruleset j : job_t; e : engine_t; fenced : boolean do
  rule "accept first descriptor"
    !job[j].live
    & (job[j].sw = SW_FAULTED
       | (job[j].sw = SW_IDLE & (j = 0 | job[j = 0 ? 0 : j-1].sw != SW_IDLE)))
  ==>
  begin
    job[j].resume := job[j].sw = SW_FAULTED;
    if job[j].sw = SW_IDLE then
      job[j].bytes := 0;
    end;
    job[j].sw := SW_OUT;
    job[j].live := true;
    job[j].fence := fenced & exists k : job_t do k != j & job[k].live end;
    job[j].eng := e;
    job[j].start := job[j].bytes;
    job[j].walked := 0;
    job[j].sent := 0;
    job[j].skip := false;
    for b : beat_t do
      job[j].nodata[b] := false;
    end;
    for k : job_t do
      job[j].before[k] := job[j].fence & k != j & job[k].live;
      job[j].waitfor[k] := job[j].before[k];
    end;
    queue[e].entry[queue[e].count] := j;
    queue[e].count := queue[e].count + 1;
  end;
end;

-- ---------------------------------------------------------------------
-- Read scheduler
-- ---------------------------------------------------------------------

ruleset e : engine_t do
  rule "walk descriptor"
    walk_job(e) < JOBS
  ==>
  var
    j : job_t;
  begin
    j := queue[e].entry[walk_job(e)];

    -- fence stop at the first descriptor
    if job[j].fence & job[j].walked = 0 & !released(j) then
      return;
    end;

    if job[j].skip then
      job[j].nodata[job[j].walked] := true;
      job[j].walked := job[j].walked + 1;
    elsif rsps < RESERVED then
      rsp[rsps].eng := e;
      rsp[rsps].job := j;
      rsp[rsps].beat := job[j].start + job[j].walked;
      rsps := rsps + 1;
      job[j].walked := job[j].walked + 1;
    end;
  end;
end;

-- ---------------------------------------------------------------------
-- Dispatcher
-- ---------------------------------------------------------------------

ruleset e : engine_t do
  rule "dispatch record"
    queue[e].count > 0
    & eng[e].slots < SLOTS
    & job[queue[e].entry[0]].sent < job[queue[e].entry[0]].walked
  ==>
  var
    j : job_t;
    r : record_t;
  begin
    j := queue[e].entry[0];
    r.job := j;
    r.beat := job[j].start + job[j].sent;
    r.first := job[j].sent = 0;
    r.last := job[j].sent = descriptors(j) - 1;
    r.resume := job[j].resume & job[j].sent = 0;
    r.nodata := job[j].nodata[job[j].sent];
    if r.resume then
      assert stored[j] "order: a resume loads a context that was never saved";
      r.ctx := store[j];
    else
      undefine r.ctx;
    end;
    eng[e].slot[eng[e].slots] := r;
    eng[e].slots := eng[e].slots + 1;
    job[j].sent := job[j].sent + 1;

    -- queue entries leave once every record is sent
    if job[j].sent = descriptors(j) then
      for i := 0 to JOBS-1 do
        if i+1 < queue[e].count then
          queue[e].entry[i] := queue[e].entry[i+1];
        else
          undefine queue[e].entry[i];
        end;
      end;
      queue[e].count := queue[e].count - 1;
    end;
  end;
end;

-- ---------------------------------------------------------------------
-- Read response FIFO and broadcast
-- ---------------------------------------------------------------------

ruleset fault : boolean do
  rule "broadcast read beat"
    rsps > 0
    & eng[rsp[0].eng].lands < LANDING
    & (!fault | faults < MAX_FAULTS)
  ==>
  var
    h : read_t;
    e : engine_t;
  begin
    h := rsp[0];
    e := h.eng;
    assert job[h.job].live & job[h.job].eng = e "ownership: read beat of a job not on its owner engine";

    eng[e].land[eng[e].lands].job := h.job;
    eng[e].land[eng[e].lands].beat := h.beat;
    eng[e].land[eng[e].lands].fault := fault;
    eng[e].lands := eng[e].lands + 1;

    -- no more reads for the rest of a faulted job
    if fault then
      faults := faults + 1;
      job[h.job].skip := true;
    end;

    for i := 0 to RESERVED-1 do
      if i+1 < rsps then
        rsp[i] := rsp[i+1];
      else
        undefine rsp[i];
      end;
    end;
    rsps := rsps - 1;
  end;
end;

-- ---------------------------------------------------------------------
-- Engine job control
-- ---------------------------------------------------------------------

ruleset e : engine_t do
  rule "engine starts job"
    eng[e].phase = EP_IDLE & eng[e].slots > 0 & eng[e].cpls < CPLQ
  ==>
  var
    r : record_t;
  begin
    r := eng[e].slot[0];
    assert r.first "ownership: record of a job that has not started";
    assert job[r.job].eng = e "ownership: record sent to the wrong engine";
    eng[e].phase := EP_RUN;
    eng[e].job := r.job;
    if r.resume then
      eng[e].ctx_off := r.ctx.off;
      eng[e].covered := r.ctx.covered;
      eng[e].bad := r.ctx.bad;
    else
      eng[e].ctx_off := 0;
      eng[e].covered := 0;
      eng[e].bad := false;
    end;
    eng[e].consumed := 0;
    eng[e].faulted := false;
  end;

  rule "engine takes record"
    eng[e].phase = EP_RUN & eng[e].slots > 0
    & (eng[e].slot[0].nodata | eng[e].faulted | eng[e].lands > 0)
  ==>
  var
    r : record_t;
    b : landing_t;
    w : write_t;
  begin
    r := eng[e].slot[0];
    assert r.job = eng[e].job "ownership: record of another job while a job runs";

    if r.nodata then
      assert eng[e].faulted "ownership: no_data record for a job that has not faulted";
      pop_slot(e);
    elsif eng[e].lands = 0 then
      -- faulted job still waiting for a discarded beat
      return;
    else
      b := eng[e].land[0];
      assert b.job = r.job & b.beat = r.beat "ownership: read beat does not match the engine's record";

      if eng[e].faulted then
        pop_landing(e);
        pop_slot(e);
      elsif b.fault then
        eng[e].faulted := true;
        unsaved[r.job] := true;
        eng[e].mark_req := true;
        eng[e].save_req := true;
        pop_landing(e);
        pop_slot(e);
      elsif eng[e].wq[PORT_A].count < WRQ & eng[e].wq[PORT_B].count < WRQ then
        if b.beat != eng[e].covered then
          eng[e].bad := true;
        end;
        eng[e].covered := eng[e].covered + 1;
        w.job := r.job;
        w.mark := false;
        w.dest := eng[e].ctx_off + eng[e].consumed;
        w.data := b.beat;
        for p : port_t do
          push_write(e, p, w);
        end;
        eng[e].consumed := eng[e].consumed + 1;
        pop_landing(e);
        pop_slot(e);
      else
        return;
      end;
    end;

    if r.last then
      eng[e].phase := EP_ENDING;
      if !eng[e].faulted then
        eng[e].mark_req := true;
      end;
    end;
  end;

  rule "engine sends marks"
    eng[e].mark_req
    & eng[e].wq[PORT_A].count < WRQ & eng[e].wq[PORT_B].count < WRQ
  ==>
  var
    w : write_t;
  begin
    w.job := eng[e].job;
    w.mark := true;
    undefine w.dest;
    undefine w.data;
    for p : port_t do
      push_write(e, p, w);
      eng[e].marks_out[p] := eng[e].marks_out[p] + 1;
    end;
    eng[e].mark_req := false;
  end;

  rule "engine saves context"
    eng[e].save_req & !save_chan[e].full & !eng[e].save_wait
  ==>
  begin
    save_chan[e].full := true;
    save_chan[e].tag := eng[e].job;
    save_chan[e].ctx.covered := eng[e].covered;
    save_chan[e].ctx.off := eng[e].ctx_off + eng[e].consumed;
    save_chan[e].ctx.bad := eng[e].bad;
    eng[e].save_req := false;
    eng[e].save_wait := true;
  end;

  rule "engine takes save credit"
    save_ack[e]
  ==>
  begin
    assert eng[e].save_wait "ownership: save credit that no save waits for";
    save_ack[e] := false;
    eng[e].save_wait := false;
  end;

  rule "engine ends job"
    eng[e].phase = EP_ENDING
    & !eng[e].mark_req & !eng[e].save_req & !eng[e].save_wait
    & eng[e].cpls < CPLQ
  ==>
  var
    c : completion_t;
  begin
    c.job := eng[e].job;
    c.status := eng[e].faulted ? ST_FAULT : ST_OK;
    c.bytes := eng[e].ctx_off + eng[e].consumed;
    c.covered := eng[e].covered;
    c.bad := eng[e].bad;
    eng[e].cpl[eng[e].cpls] := c;
    eng[e].cpls := eng[e].cpls + 1;
    eng[e].phase := EP_IDLE;
    undefine eng[e].job;
    undefine eng[e].ctx_off;
    undefine eng[e].covered;
    undefine eng[e].bad;
    undefine eng[e].consumed;
    eng[e].faulted := false;
  end;

  rule "engine sends completion"
    eng[e].cpls > 0 & eng[e].done[PORT_A] > 0 & eng[e].done[PORT_B] > 0
  ==>
  var
    c : completion_t;
  begin
    c := eng[e].cpl[0];
    for i := 0 to CPLQ-1 do
      if i+1 < eng[e].cpls then
        eng[e].cpl[i] := eng[e].cpl[i+1];
      else
        undefine eng[e].cpl[i];
      end;
    end;
    eng[e].cpls := eng[e].cpls - 1;
    for p : port_t do
      eng[e].done[p] := eng[e].done[p] - 1;
    end;

    -- top takes the record from the chain and retires the job
    assert job[c.job].live "ownership: completion of a job that is not outstanding";
    assert !job_in_write_path(c.job) "order: completion before every beat of the job left both ports";
    assert !unsaved[c.job] "order: FAULT completion before its save is written";
    clear_job(c.job);
    for k : job_t do
      job[k].waitfor[c.job] := false;
      job[k].before[c.job] := false;
    end;
    cpl_fifo[cpl_count] := c;
    cpl_count := cpl_count + 1;
  end;
end;

-- ---------------------------------------------------------------------
-- Fault store
-- ---------------------------------------------------------------------

ruleset e : engine_t do
  rule "fault store writes save"
    save_chan[e].full & !save_ack[e]
  ==>
  begin
    store[save_chan[e].tag] := save_chan[e].ctx;
    stored[save_chan[e].tag] := true;
    unsaved[save_chan[e].tag] := false;
    save_chan[e].full := false;
    undefine save_chan[e].tag;
    undefine save_chan[e].ctx;
    save_ack[e] := true;
  end;
end;

-- ---------------------------------------------------------------------
-- Write ports
-- ---------------------------------------------------------------------

-- The merge chain and the write FIFO keep one engine's beats in order and
-- interleave engines freely, so each port takes the head of any engine.
ruleset e : engine_t; p : port_t do
  rule "write port takes beat"
    eng[e].wq[p].count > 0
  ==>
  var
    w : write_t;
  begin
    w := eng[e].wq[p].entry[0];
    for i := 0 to WRQ-1 do
      if i+1 < eng[e].wq[p].count then
        eng[e].wq[p].entry[i] := eng[e].wq[p].entry[i+1];
      else
        undefine eng[e].wq[p].entry[i];
      end;
    end;
    eng[e].wq[p].count := eng[e].wq[p].count - 1;

    if w.mark then
      assert eng[e].marks_out[p] > 0 "ownership: done pulse for a mark never sent";
      eng[e].marks_out[p] := eng[e].marks_out[p] - 1;
      eng[e].done[p] := eng[e].done[p] + 1;
    else
      assert w.dest < BEATS "data: write outside the destination";
      assert w.data = w.dest "data: destination byte holds the wrong source byte";
      for k : job_t do
        assert !job[w.job].before[k]
          "order: fenced job writes before a job accepted ahead of it completed";
      end;
      for d : beat_t do
        if d < w.dest then
          assert (p = PORT_A ? job[w.job].dest_a[d] : job[w.job].dest_b[d])
            "order: destination written out of address order";
        end;
      end;
      if p = PORT_A then
        assert !job[w.job].dest_a[w.dest] "data: destination A byte written twice";
        job[w.job].dest_a[w.dest] := true;
      else
        assert !job[w.job].dest_b[w.dest] "data: destination B byte written twice";
        job[w.job].dest_b[w.dest] := true;
      end;
    end;
  end;
end;

-- ---------------------------------------------------------------------
-- Completion port and software
-- ---------------------------------------------------------------------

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

  assert job[c.job].sw = SW_OUT "ownership: completion for a job software does not wait for";
  assert !c.bad & c.covered = c.bytes "data: CRC does not cover the bytes consumed";
  for d : beat_t do
    assert job[c.job].dest_a[d] = (d < c.bytes) & job[c.job].dest_b[d] = (d < c.bytes)
      "data: destination image does not match the bytes reported";
  end;

  if c.status = ST_OK then
    assert c.bytes = BEATS "data: OK completion short of the job length";
    job[c.job].sw := SW_DONE;
  else
    assert stored[c.job] & store[c.job].off = c.bytes & store[c.job].covered = c.bytes & !store[c.job].bad
      "data: saved context does not match the FAULT completion";
    job[c.job].sw := SW_FAULTED;
    job[c.job].bytes := c.bytes;
  end;
end;

rule "software starts over"
  forall j : job_t do job[j].sw = SW_DONE end
==>
begin
  assert rsps = 0 & forall e : engine_t do eng[e].phase = EP_IDLE & eng[e].slots = 0
           & eng[e].lands = 0 & eng[e].cpls = 0 & eng[e].done[PORT_A] = 0 & eng[e].done[PORT_B] = 0 end
    "ownership: state left behind after every job finished";
  reset_all();
end;

startstate "reset"
begin
  reset_all();
end;

-- ---------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------

invariant "ownership: one job per tag outstanding"
  forall j : job_t do job[j].live -> job[j].sw = SW_OUT end;

invariant "ownership: every read in flight belongs to a job of its engine"
  forall i : 0..RESERVED-1 do
    i < rsps -> (job[rsp[i].job].live & job[rsp[i].job].eng = rsp[i].eng)
  end;

-- cases the search must reach
cover "fenced job held at the scheduler"
  exists j : job_t do
    job[j].live & job[j].fence & job[j].walked = 0 & !released(j)
  end;

cover "beat discarded after a fault"
  exists e : engine_t do
    eng[e].phase = EP_RUN & eng[e].faulted & eng[e].lands > 0
  end;

cover "no_data record after a fault"
  exists e : engine_t do
    eng[e].slots > 0 & eng[e].slot[0].nodata
  end;

cover "resumed job faults again"
  exists e : engine_t do
    eng[e].phase != EP_IDLE & eng[e].faulted & eng[e].ctx_off > 0
  end;

cover "job finishes after two faults"
  faults = MAX_FAULTS & exists j : job_t do job[j].sw = SW_DONE end;
