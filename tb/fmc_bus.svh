  // ahb master

  localparam bit [1:0] IDLE = 2'd0;
  localparam bit [1:0] BUSY = 2'd1;
  localparam bit [1:0] NONSEQ = 2'd2;
  localparam bit [1:0] SEQ = 2'd3;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;

  localparam bit [16:0] CTRL = 17'h10000;
  localparam bit [16:0] STATUS = 17'h10004;
  localparam bit [16:0] COUNTERS = 17'h10008;
  localparam bit [16:0] POLICY = 17'h14000;

  int bus_transfers = 0;
  int bus_status = 0;
  bit [31:0] bus_rdata;
  int bus_waits = 0;
  realtime bus_start = 0;
  realtime bus_end = 0;

  // RUN at the west registers as the bench knows it: 0, 1, or RUN_UNKNOWN while a write of CTRL crosses
  int run_flag = 0;

  // start of the drain, somewhere between the two times
  realtime drain_from_min = 0;
  realtime drain_from_max = 0;

  // end of the write that cleared RUN, while that write alone times the drain; -1 otherwise
  realtime drain_write_end = -1;

  // vector reset history, for judging the responses around it
  realtime vec_fall_time = -1;
  realtime vec_rise_time = -1;
  bit vec_low = 0;
  bit okay_since_rise = 0;
  int late_errors = 0;

  // outcomes of transfers that a reset met
  int cut_okay = 0;
  int cut_error = 0;
  int cut_aborted = 0;

  // the slave sees the vector side's reset within this time
  function realtime reset_reach();
    return 5 * vec_period + 4 * fab_period;
  endfunction

  // every bus step starts at a falling edge of fab_clk
  realtime fab_fall_time = 0;

  task automatic fab_slot();
    @(negedge fab_clk);
    fab_fall_time = $realtime;
  endtask

  function void bus_drive_idle();
    ahb_hsel = 0;
    ahb_htrans = IDLE;
    ahb_hwrite = 0;
  endfunction

  // one transfer from the current slot to the slot before the edge that ends it
  task automatic bus_raw(bit write, bit [16:0] address, bit [2:0] size, bit [31:0] wdata,
                         bit [1:0] trans = NONSEQ, bit select = 1);
    bit error_first;
    int waits;
    if (fab_fall_time != $realtime) fab_slot();
    ahb_hsel = select;
    ahb_haddr = address;
    ahb_htrans = trans;
    ahb_hwrite = write;
    ahb_hsize = size;
    fab_slot();
    bus_start = fab_edge_time;
    bus_transfers++;
    if (!fab_rst_n) begin
      bus_status = ABORTED;
      bus_drive_idle();
      return;
    end
    ahb_hwdata = wdata;
    bus_drive_idle();

    error_first = 0;
    waits = 0;
    forever begin
      if (!fab_rst_n) begin
        bus_status = ABORTED;
        return;
      end
      if (ahb_hreadyout) begin
        if (ahb_hresp && !error_first) fail("ERROR response without its first cycle");
        if (!ahb_hresp && error_first) fail("first ERROR cycle followed by OKAY");
        bus_status = ahb_hresp ? ERROR : OKAY;
        bus_rdata = ahb_hrdata;
        break;
      end
      if (error_first) fail("first ERROR cycle not followed by the second");
      error_first = ahb_hresp;
      waits++;
      if (waits > 2000) begin
        fail($sformatf("transfer to 0x%05h never ends", address));
        bus_status = ABORTED;
        return;
      end
      fab_slot();
    end
    bus_waits = waits;
    bus_end = fab_edge_time + fab_period;
  endtask

  // idle cycles, in which the slave must show OKAY with no wait
  task automatic bus_idle(int cycles = 1);
    bus_drive_idle();
    repeat (cycles) begin
      fab_slot();
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail($sformatf("idle bus sees hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
    end
  endtask

  function int status_of(fmc_reply reply);
    return reply.error ? ERROR : OKAY;
  endfunction

  function string status_name(int status);
    case (status)
      OKAY: return "OKAY";
      ERROR: return "ERROR";
      default: return "aborted";
    endcase
  endfunction

  // DRAINED as seen by a read whose address phase ends at start, after the write that cleared RUN. The bounds run
  // from RUN's fall to the vec_clk edge that samples DRAINED, which must be the 16th after it or later.
  function int drained_after_write(realtime start);
    int edges;
    realtime launch;
    realtime earliest;
    realtime latest;
    edges = int'((start - drain_write_end) / fab_period);
    // the read's request rises at edge 3 at the earliest, once the write's acknowledge has fallen
    launch = (edges + 2 > 3 ? edges + 2 : 3) * fab_period;
    earliest = 3 * vec_period + 3 * fab_period + launch;
    latest = 4 * vec_period + 4 * fab_period + launch;
    if (latest < 16 * vec_period) return 0;
    if (earliest >= 15 * vec_period) return 1;
    return RUN_UNKNOWN;
  endfunction

  // DRAINED as it may be seen by a read between bus_start and bus_end
  function int drained_window(realtime start, realtime finish);
    if (drain_write_end >= 0) return drained_after_write(start);
    if (start >= drain_from_max + 17 * vec_period) return 1;
    if (finish <= drain_from_min + 15 * vec_period) return 0;
    return RUN_UNKNOWN;
  endfunction

  // STOPPED and BRANCHED as the design holds them over time: each entry is a flag's value from that time on,
  // RUN_UNKNOWN for either, and entries are kept in time order
  localparam int STOPPED_FLAG = 0;
  localparam int BRANCHED_FLAG = 1;
  realtime flag_change_time [2][$];
  int flag_change_value [2][$];
  int flag_last [2] = '{0, 0};

  // STATUS reads by the value of each flag they allowed: 0, 1 or either
  int flag_reads [2][3] = '{'{0, 0, 0}, '{0, 0, 0}};

  function string flag_name(int flag);
    return flag == STOPPED_FLAG ? "STOPPED" : "BRANCHED";
  endfunction

  function void set_flag(int flag, realtime at, int value);
    int index;
    if (value == flag_last[flag]) return;
    flag_last[flag] = value;
    index = flag_change_time[flag].size();
    while (index > 0 && flag_change_time[flag][index - 1] > at) index--;
    flag_change_time[flag].insert(index, at);
    flag_change_value[flag].insert(index, value);
  endfunction

  function void clear_flags(realtime at);
    set_flag(STOPPED_FLAG, at, 0);
    set_flag(BRANCHED_FLAG, at, 0);
  endfunction

  // The access engine samples STATUS at the third vec_clk edge after the request rises, two fab_clk edges after
  // the address phase ends, or later when the request waits for the previous acknowledge to fall. The edge is
  // worked out from the clocks, since a bound in whole periods would accept a flag set one edge late. A request
  // within 0.1 ns of an edge may be caught there or at the next edge, and the earlier one is taken.
  function realtime first_status_sample(realtime start);
    realtime request;
    request = start + 2 * fab_period;
    return vec_start + vec_period * ($floor((request - 0.1 - vec_start) / vec_period) + 3);
  endfunction

  // a flag as it may be seen by a read between start and finish, which ends three fab_clk and two vec_clk
  // periods or more after the sampling edge
  function int flag_window(int flag, realtime start, realtime finish);
    realtime earliest;
    realtime latest;
    bit seen [2];
    bit settled;
    earliest = first_status_sample(start) + 0.05;
    latest = finish - 3 * fab_period - 2 * vec_period + 0.05;
    if (latest < earliest) fail($sformatf("STATUS read took %0.1f ns, less than the crossing allows", finish - start));
    seen = '{0, 0};
    settled = 0;
    for (int i = flag_change_time[flag].size() - 1; i >= 0 && !settled; i--) begin
      if (flag_change_time[flag][i] > latest) continue;
      if (flag_change_value[flag][i] != 1) seen[0] = 1;
      if (flag_change_value[flag][i] != 0) seen[1] = 1;
      settled = flag_change_time[flag][i] <= earliest;
    end
    if (!settled) seen[0] = 1;
    if (seen[0] && seen[1]) return RUN_UNKNOWN;
    return seen[1];
  endfunction

  // every transfer runs in one process, which keeps a simulator that inlines tasks from copying the checks
  // into each caller
  typedef struct {
    bit write;
    bit [16:0] address;
    bit [2:0] size;
    bit [31:0] wdata;
    bit chained;
    bit [1:0] trans;
  } bus_request_t;

  bus_request_t bus_requests [$];
  int bus_posted = 0;
  int bus_completed = 0;
  event bus_kick;
  event bus_done;

  task automatic bus_check(bit write, bit [16:0] address, bit [2:0] size, bit [31:0] wdata, bit chained = 0,
                           bit [1:0] trans = NONSEQ);
    bus_request_t request;
    int ticket;
    request.write = write;
    request.address = address;
    request.size = size;
    request.wdata = wdata;
    request.chained = chained;
    request.trans = trans;
    bus_requests.push_back(request);
    bus_posted++;
    ticket = bus_posted;
    -> bus_kick;
    while (bus_completed < ticket) @(bus_done);
  endtask

  initial begin
    bus_request_t request;
    forever begin
      while (bus_requests.size() == 0) @(bus_kick);
      request = bus_requests.pop_front();
      bus_execute(request.write, request.address, request.size, request.wdata, request.chained, request.trans);
      bus_completed++;
      -> bus_done;
    end
  end

  // a transfer checked against the model, followed by an idle cycle unless chained
  task automatic bus_execute(bit write, bit [16:0] address, bit [2:0] size, bit [31:0] wdata, bit chained,
                             bit [1:0] trans);
    fmc_reply reply;
    bit control_write;
    bit run_before;
    int first_number;
    string what;

    what = $sformatf("%s 0x%05h size %0d", write ? "write" : "read", address, size);
    if (write) what = {what, $sformatf(" data 0x%08h", wdata)};
    if (!write && size == 2 && !model.run && !model.readable(address))
      fail({"bench reads a word it never wrote: ", what});

    // a write of CTRL acts on the groups that follow its address phase
    control_write = write && size == 2 && address == CTRL;
    run_before = model.run;
    first_number = next_number;
    reply = null;
    if (control_write) begin
      if (vec_low || (vec_fall_time >= 0 && !okay_since_rise))
        fail({"bench writes CTRL before the slave is out of a vector reset: ", what});
      reply = model.access(1, address, size, wdata, first_number);
      if (!reply.error && run_before != wdata[0]) begin
        run_window++;
        set_run_flag(RUN_UNKNOWN);
        window_target = wdata[0];
        window_switched = 0;
        if (!wdata[0]) drain_from_min = $realtime;
      end
    end

    bus_raw(write, address, size, wdata, trans);

    // a fabric reset cut the transfer short
    if (bus_status == ABORTED) begin
      cut_aborted++;
      if (write && !model.access_maybe(address, size, wdata))
        fail({"bench cannot model a cut write of CTRL: ", what});
      if (control_write) set_run_flag(RUN_UNKNOWN);
      return;
    end

    // around a vector reset
    if (vec_fall_time >= 0 && vec_fall_time > bus_start - reset_reach() && vec_fall_time <= bus_end) begin
      if (bus_status == OKAY) cut_okay++;
      else cut_error++;
      trace($sformatf("%s met a vector reset %0.1f ns after its address phase, %0.1f ns before its end: %s", what,
                      vec_fall_time - bus_start, bus_end - vec_fall_time, status_name(bus_status)));
      if (bus_status == OKAY) judge(write, address, size, wdata, reply, what);
      else if (write && !control_write) void'(model.access_maybe(address, size, wdata));
    end else if (vec_fall_time >= 0 && (vec_rise_time < vec_fall_time || vec_rise_time > bus_start)) begin
      if (vec_rise_time < vec_fall_time || vec_rise_time > bus_end) begin
        if (bus_status != ERROR) fail({"transfer in a vector reset not answered ERROR: ", what});
      end else if (bus_status == OKAY) begin
        okay_since_rise = 1;
        judge(write, address, size, wdata, reply, what);
      end
    end else if (vec_fall_time >= 0 && !okay_since_rise) begin
      if (bus_status == ERROR) begin
        late_errors++;
        if (bus_start >= vec_rise_time + reset_reach())
          fail($sformatf("ERROR %0.1f ns after the vector reset ended: %s", bus_start - vec_rise_time, what));
      end else begin
        okay_since_rise = 1;
        judge(write, address, size, wdata, reply, what);
      end
    end else begin
      judge(write, address, size, wdata, reply, what);
    end

    if (control_write) begin
      if (bus_status == OKAY && run_before != wdata[0] && !wdata[0]) begin
        drain_from_max = bus_end;
        drain_write_end = -1;
        if (vec_fall_time < 0 || (vec_rise_time > vec_fall_time && vec_rise_time + reset_reach() < drain_from_min))
          drain_write_end = bus_end;
      end
      if (bus_status == OKAY && wdata[1] && !reply.error) clear_flags(bus_end);
      set_run_flag(model.run);
      trace($sformatf("%s: %s, RUN now %0d", what, status_name(bus_status), run_flag));
    end
    if (!chained) bus_idle(1);
  endtask

  // compare a completed transfer with the model
  function void judge(bit write, bit [16:0] address, bit [2:0] size, bit [31:0] wdata, fmc_reply control_reply,
                      string what);
    fmc_reply reply;
    int index;
    if (control_reply != null) begin
      reply = control_reply;
    end else begin
      model.drained = drained_window(bus_start, bus_end);
      if (!write && size == 2 && address == STATUS) begin
        model.stopped_seen = flag_window(STOPPED_FLAG, bus_start, bus_end);
        model.branched_seen = flag_window(BRANCHED_FLAG, bus_start, bus_end);
      end
      reply = model.access(write, address, size, wdata, next_number);
    end
    trace($sformatf("%s from %0.1f ns: %s 0x%08h, model %s", what, bus_start, status_name(bus_status), bus_rdata,
                    reply.text()));
    if (bus_status != status_of(reply)) begin
      fail($sformatf("%s answered %s, expected %s", what, status_name(bus_status), reply.text()));
      return;
    end
    if (write || reply.error) return;
    if (!reply.accepts(bus_rdata)) begin
      fail($sformatf("%s read 0x%08h, expected %s", what, bus_rdata, reply.text()));
      return;
    end
    if (address == STATUS && size == 2) begin
      flag_reads[STOPPED_FLAG][model.stopped_seen]++;
      flag_reads[BRANCHED_FLAG][model.branched_seen]++;
    end
    index = model.sram_index(address);
    if (index >= 0 && size == 2 && address[1:0] == 0) model.settle_word(index, bus_rdata);
  endfunction

  task automatic bus_write(bit [16:0] address, bit [31:0] data);
    bus_check(1, address, 3'd2, data);
  endtask

  task automatic bus_read(bit [16:0] address, output bit [31:0] data);
    bus_check(0, address, 3'd2, 0);
    data = bus_rdata;
  endtask

  // read a word and keep only the check
  task automatic bus_verify(bit [16:0] address);
    bus_check(0, address, 3'd2, 0);
  endtask

  // bus address of a partition word
  function bit [16:0] part_address(int part, int word);
    return 17'(part * 'h4000 + word * 4);
  endfunction

  function bit [16:0] history_address(int channel, int field);
    return part_address(channel / CHANNELS, 'ha00 + 4 * (channel % CHANNELS) + field);
  endfunction

  function bit [16:0] status_address(int part, int bank);
    return part_address(part, 'hc00 + bank);
  endfunction

  // ctrl writes

  task automatic set_run(bit run, bit clear = 0);
    bus_write(CTRL, {30'd0, clear, run});
  endtask

  // wait until DRAINED must be set
  task automatic wait_drained();
    while ($realtime < drain_from_max + 18 * vec_period) fab_slot();
  endtask
