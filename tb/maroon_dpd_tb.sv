`timescale 1ns/1ps

module maroon_dpd_tb;

    // CASE LIMITS
    localparam MAX_CYCLES = 131072;
    localparam MAX_FB_WORDS = 65536;
    localparam MAX_FB_EDGES = 40000;
    localparam MAX_OPERATIONS = 1024;
    localparam MAX_EVENTS = 256;
    localparam MAX_MISMATCHES = 10;
    localparam NO_END = 32'h7FFF_FFFF;
    localparam OFFSET_STEPS = 64;               // a moved fb_rst_n change is offset/64 of a period after its edge

    // Outputs are judged from this cycle on. A random start without a falling rst_n edge is cleared only by the
    // first clock edges, and every domain has seen two of them by then.
    localparam SETTLE_CYCLES = 4;

    // Three ctrl_clk edges release the core domain, and dac_valid rises in the cycle after.
    localparam RELEASE_CYCLES = 7;

    // OPERATION CODES
    localparam OP_WRITE = 1;
    localparam OP_READ = 2;
    localparam OP_WAIT_IRQ = 3;
    localparam OP_IRQ_LOW = 4;
    localparam EVENT_CORE_RESET = 1;
    localparam EVENT_FB_RESET = 2;
    localparam EVENT_FB_STOP = 3;
    localparam RESP_OKAY = 2'b00;
    localparam RESP_SLVERR = 2'b10;

    // CLOCKS AND RESETS
    logic        core_clk;
    logic        ctrl_clk;
    logic        fb_clk;
    logic        rst_n;
    logic        fb_rst_n;

    // ENSEMBLES
    logic        ens0_valid;
    wire         ens0_ready;
    logic [11:0] ens0_i;
    logic [11:0] ens0_q;
    logic        ens1_valid;
    wire         ens1_ready;
    logic [11:0] ens1_i;
    logic [11:0] ens1_q;
    logic        ens2_valid;
    wire         ens2_ready;
    logic [11:0] ens2_i;
    logic [11:0] ens2_q;

    // DAC AND FEEDBACK
    wire         dac_valid;
    wire  [13:0] dac_i;
    wire  [13:0] dac_q;
    logic [11:0] fb_i;
    logic [11:0] fb_q;

    // AXI4-LITE
    logic [15:0] s_axi_awaddr;
    logic        s_axi_awvalid;
    wire         s_axi_awready;
    logic [31:0] s_axi_wdata;
    logic [3:0]  s_axi_wstrb;
    logic        s_axi_wvalid;
    wire         s_axi_wready;
    wire  [1:0]  s_axi_bresp;
    wire         s_axi_bvalid;
    logic        s_axi_bready;
    logic [15:0] s_axi_araddr;
    logic        s_axi_arvalid;
    wire         s_axi_arready;
    wire  [31:0] s_axi_rdata;
    wire  [1:0]  s_axi_rresp;
    wire         s_axi_rvalid;
    logic        s_axi_rready;
    wire         irq;

    // TEST
    logic        scan_en;
    logic        test_mode;
    logic [7:0]  scan_in;
    wire  [7:0]  scan_out;

    maroon_dpd dut (
        .core_clk      (core_clk),
        .rst_n         (rst_n),
        .ctrl_clk      (ctrl_clk),
        .fb_clk        (fb_clk),
        .fb_rst_n      (fb_rst_n),
        .ens0_valid    (ens0_valid),
        .ens0_ready    (ens0_ready),
        .ens0_i        (ens0_i),
        .ens0_q        (ens0_q),
        .ens1_valid    (ens1_valid),
        .ens1_ready    (ens1_ready),
        .ens1_i        (ens1_i),
        .ens1_q        (ens1_q),
        .ens2_valid    (ens2_valid),
        .ens2_ready    (ens2_ready),
        .ens2_i        (ens2_i),
        .ens2_q        (ens2_q),
        .dac_valid     (dac_valid),
        .dac_i         (dac_i),
        .dac_q         (dac_q),
        .fb_i          (fb_i),
        .fb_q          (fb_q),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .irq           (irq),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // CASE FILES
    string        test_name;
    string        case_folder;
    real          period_ns;
    real          quarter_ns;
    logic [31:0]  param [0:15];
    logic [75:0]  stimulus [0:MAX_CYCLES-1];
    logic [35:0]  expected [0:MAX_CYCLES-1];
    logic [23:0]  feedback [0:MAX_FB_WORDS-1];
    logic [127:0] operations [0:MAX_OPERATIONS-1];
    logic [63:0]  events [0:MAX_EVENTS-1];
    logic [31:0]  timing [0:MAX_OPERATIONS-1];
    logic [31:0]  fb_edge_ps [0:MAX_FB_EDGES-1];

    // CASE SETTINGS
    integer       cycles;
    integer       fb_words;
    integer       fb_offset;
    integer       operation_count;
    integer       event_count;
    integer       reset_release;
    integer       window_start;
    integer       window_end;
    integer       timing_count;
    integer       fb_edge_count;
    logic         workload;
    logic         irq_from_start;

    // RESET AND CLOCK-STOP SCHEDULE
    bit           core_reset_high [0:MAX_CYCLES-1];
    bit           fb_reset_high [0:MAX_CYCLES-1];
    byte unsigned fb_reset_offset [0:MAX_CYCLES-1];   // 0 where fb_rst_n changes with the other inputs
    integer       stop_first [0:MAX_EVENTS-1];   // first suppressed fb edge
    integer       stop_end [0:MAX_EVENTS-1];     // first fb edge that runs again

    // AXI MASTER
    integer       next_operation;
    logic         write_busy;                    // from the issue until the response
    integer       write_index;
    logic [127:0] write_operation;
    logic         read_busy;
    integer       read_index;
    logic [127:0] read_operation;
    logic         waiting;                       // an interrupt operation runs
    integer       wait_index;
    logic [127:0] wait_operation;
    logic         aw_pending;
    logic         w_pending;
    logic         ar_pending;
    integer       wait_start;
    bit           late_reported [0:MAX_OPERATIONS-1];
    integer       aw_from;                       // first cycle of each valid
    integer       w_from;
    integer       ar_from;
    integer       write_hold;                    // response edges still to see with bready low
    integer       read_hold;
    integer       write_seen;                    // response edges seen so far
    integer       read_seen;
    logic [1:0]   held_bresp;
    logic [1:0]   held_rresp;
    logic [31:0]  held_rdata;

    // OUTPUT HISTORY
    logic         previous_dac_valid;
    logic [13:0]  previous_dac_i;
    logic [13:0]  previous_dac_q;
    logic [41:0]  previous_ctrl_outputs;
    integer       dac_state;                     // 0 in reset, 1 waiting for the first sample, 2 running
    integer       dac_deadline;

    // FIGURES
    integer       ensemble_count [0:2];
    integer       dac_count;

    // RUN STATE
    integer       mismatches;
    integer       q;
    logic         loaded;
    logic         finished;

    function logic [31:0] issue_of(input logic [127:0] operation);
        issue_of = operation[127:96];
    endfunction

    function integer op_of(input logic [127:0] operation);
        op_of = operation[95:92];
    endfunction

    function logic overlap_of(input logic [127:0] operation);
        overlap_of = (operation[85:84] == 2'b01);
    endfunction

    function logic all_idle();
        all_idle = !write_busy && !read_busy && !waiting;
    endfunction

    // Running operation named in a late report
    function integer blocking_index(input logic [127:0] operation);
        if (waiting)
            blocking_index = wait_index;
        else if (op_of(operation) == OP_READ && read_busy)
            blocking_index = read_index;
        else if (write_busy)
            blocking_index = write_index;
        else
            blocking_index = read_index;
    endfunction

    task automatic finish_run();
        if (finished)
            return;
        finished = 1;
        if (mismatches == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endtask

    task automatic mismatch(input string text);
        if (finished)
            return;
        mismatches = mismatches + 1;
        $display("mismatch: %s", text);
        if (mismatches >= MAX_MISMATCHES) begin
            $display("stopping after %0d mismatches", mismatches);
            finish_run();
        end
    endtask

    task automatic case_error(input string text);
        if (finished)
            return;
        $display("error in case %s: %s", test_name, text);
        mismatches = mismatches + 1;
        finish_run();
    endtask

    task automatic compare(input integer cycle, input string field, input logic [31:0] want, input logic [31:0] got);
        if (got !== want)
            mismatch($sformatf("cycle %0d %s expected 0x%0h actual 0x%0h", cycle, field, want, got));
    endtask

    task automatic check_known(input integer cycle, input string field, input logic [31:0] value);
        if ($isunknown(value))
            mismatch($sformatf("cycle %0d %s is unknown (0b%b)", cycle, field, value));
    endtask

    // LOADING
    task automatic load_case();
        integer i;
        integer k;
        integer first;
        integer length;
        integer kind;
        integer cycle;
        integer offset;
        logic [63:0] entry;

        for (i = 0; i < 16; i = i + 1)
            param[i] = 32'hFFFF_FFFF;
        case_folder = {"tests/cases/", test_name, "/"};
        $readmemh({case_folder, "param.hex"}, param, 0, 15);
        if (param[0] === 32'hFFFF_FFFF) begin
            case_error({"cannot read ", case_folder, "param.hex"});
            return;
        end

        cycles = param[0];
        fb_words = param[1];
        fb_offset = param[2];
        operation_count = param[3];
        event_count = param[4];
        workload = param[5][0];
        irq_from_start = param[5][1];
        reset_release = param[6];
        window_start = param[7];
        window_end = param[8];
        timing_count = param[9];
        fb_edge_count = param[10];

        // Size checks
        if (param[0] < SETTLE_CYCLES + 1 || param[0] > MAX_CYCLES)
            case_error($sformatf("%0d cycles, the bench holds %0d", param[0], MAX_CYCLES));
        if (param[1] > MAX_FB_WORDS)
            case_error($sformatf("%0d feedback words, the bench holds %0d", param[1], MAX_FB_WORDS));
        if (param[3] > MAX_OPERATIONS)
            case_error($sformatf("%0d AXI operations, the bench holds %0d", param[3], MAX_OPERATIONS));
        if (param[4] > MAX_EVENTS)
            case_error($sformatf("%0d events, the bench holds %0d", param[4], MAX_EVENTS));
        if (fb_offset > 1)
            case_error($sformatf("feedback edge offset %0d", fb_offset));
        if (param[9] != 0 && param[9] != param[3])
            case_error($sformatf("%0d timing lines for %0d AXI operations", param[9], param[3]));
        if (param[10] > MAX_FB_EDGES)
            case_error($sformatf("%0d feedback clock edges, the bench holds %0d", param[10], MAX_FB_EDGES));
        if (param[6] >= param[0])
            case_error($sformatf("reset release at cycle %0d of %0d", reset_release, cycles));
        if (workload && (window_start >= window_end || window_end > cycles || (window_end - window_start) % 40 != 0))
            case_error($sformatf("figure window %0d to %0d", window_start, window_end));

        if (finished)
            return;

        // Files, with a marker in the last line that a complete file overwrites
        stimulus[cycles - 1] = {1'b1, 75'd0};
        expected[cycles - 1] = {2'b11, 34'd0};
        $readmemh({case_folder, "in.hex"}, stimulus, 0, cycles - 1);
        $readmemh({case_folder, "out.hex"}, expected, 0, cycles - 1);
        if (stimulus[cycles - 1][75] !== 1'b0 || expected[cycles - 1][35:34] !== 2'b00)
            case_error($sformatf("in.hex or out.hex has fewer than %0d lines", cycles));
        if (fb_words > 0)
            $readmemh({case_folder, "fb.hex"}, feedback, 0, fb_words - 1);
        if (operation_count > 0) begin
            operations[operation_count - 1] = {32'd0, 4'hF, 92'd0};
            $readmemh({case_folder, "axi.hex"}, operations, 0, operation_count - 1);
            if (operations[operation_count - 1][95:92] === 4'hF)
                case_error($sformatf("axi.hex has fewer than %0d lines", operation_count));
        end
        for (i = 0; i < operation_count; i = i + 1)
            timing[i] = 32'd0;
        if (timing_count > 0) begin
            timing[timing_count - 1] = 32'hFFFF_FFFF;
            $readmemh({case_folder, "timing.hex"}, timing, 0, timing_count - 1);
            if (timing[timing_count - 1] === 32'hFFFF_FFFF)
                case_error($sformatf("timing.hex has fewer than %0d lines", timing_count));
        end
        if (fb_edge_count > 0) begin
            fb_edge_ps[fb_edge_count - 1] = 32'd0;
            $readmemh({case_folder, "fbclk.hex"}, fb_edge_ps, 0, fb_edge_count - 1);
            if (fb_edge_ps[fb_edge_count - 1] === 32'd0)
                case_error($sformatf("fbclk.hex has fewer than %0d lines", fb_edge_count));
            for (i = 1; i < fb_edge_count; i = i + 1)
                if (fb_edge_ps[i] <= fb_edge_ps[i - 1] + 2)
                    case_error($sformatf("feedback clock edge %0d at %0d ps is not after edge %0d", i, fb_edge_ps[i], i - 1));
        end
        if (event_count > 0) begin
            events[event_count - 1] = {32'd0, 8'hFF, 24'd0};
            $readmemh({case_folder, "evt.hex"}, events, 0, event_count - 1);
            if (events[event_count - 1][31:24] === 8'hFF)
                case_error($sformatf("evt.hex has fewer than %0d lines", event_count));
        end
        if (finished)
            return;

        // Operations
        for (i = 0; i < operation_count; i = i + 1) begin
            late_reported[i] = 0;
            if (op_of(operations[i]) < OP_WRITE || op_of(operations[i]) > OP_IRQ_LOW)
                case_error($sformatf("AXI operation %0d has op %0d", i, op_of(operations[i])));
            if (op_of(operations[i]) <= OP_READ && issue_of(operations[i]) % 2 != 0)
                case_error($sformatf("AXI operation %0d issues in odd cycle %0d", i, issue_of(operations[i])));
            if (operations[i][85:84] > 1 || (overlap_of(operations[i]) && op_of(operations[i]) > OP_READ))
                case_error($sformatf("AXI operation %0d has overlap field %0d", i, operations[i][85:84]));
            if (i > 0 && issue_of(operations[i]) < issue_of(operations[i - 1]))
                case_error($sformatf("AXI operation %0d issues before the one before it", i));
        end

        // Reset schedule
        for (k = 0; k < cycles; k = k + 1) begin
            core_reset_high[k] = (k >= reset_release);
            fb_reset_high[k] = (k >= reset_release);
            fb_reset_offset[k] = 0;
        end

        // Events
        for (i = 0; i < event_count; i = i + 1) begin
            entry = events[i];
            cycle = entry[63:32];
            kind = entry[31:24];
            length = entry[15:0];
            offset = entry[23:16];
            stop_first[i] = 0;
            stop_end[i] = 0;
            if (cycle >= cycles)
                case_error($sformatf("event %0d at cycle %0d of %0d", i, cycle, cycles));
            if (offset != 0 && (kind != EVENT_FB_RESET || offset >= OFFSET_STEPS || offset % (OFFSET_STEPS / 4) == 0))
                case_error($sformatf("event %0d of kind %0d has offset %0d", i, kind, offset));
            if (kind == EVENT_CORE_RESET) begin
                for (k = cycle; k < cycle + length && k < cycles; k = k + 1)
                    core_reset_high[k] = 0;
            end else if (kind == EVENT_FB_RESET) begin
                for (k = cycle; k < cycle + length && k < cycles; k = k + 1)
                    fb_reset_high[k] = 0;
                if (offset != 0) begin
                    if (fb_reset_offset[cycle] != 0 || (cycle + length < cycles && fb_reset_offset[cycle + length] != 0))
                        case_error($sformatf("event %0d moves fb_rst_n in a cycle that another event moves", i));
                    fb_reset_offset[cycle] = offset;
                    if (cycle + length < cycles)
                        fb_reset_offset[cycle + length] = offset;
                end
            end else if (kind == EVENT_FB_STOP && fb_edge_count > 0) begin
                case_error($sformatf("event %0d stops the free-running feedback clock", i));
            end else if (kind == EVENT_FB_STOP) begin
                first = (cycle - 1 - fb_offset < 0) ? 0 : (cycle - fb_offset) / 2;
                stop_first[i] = first;
                stop_end[i] = (length == 0) ? NO_END : first + (length + 1) / 2;
            end else begin
                case_error($sformatf("event %0d has kind %0d", i, kind));
            end
        end
    endtask

    // CLOCK EDGES
    // Both clocks change in one step of this process, so ctrl_clk flops never see a core value of the same edge.
    task automatic clock_rise(input integer k);
        core_clk = 1'b1;
        ctrl_clk = (k % 2 == 0);
    endtask

    // Multiples of the core period: the core falling edge and every fb_clk edge
    task automatic clock_fall(input integer m);
        integer j;
        integer i;
        logic stopped;

        core_clk = 1'b0;

        if (fb_edge_count > 0) begin
        end else if (m >= 2 + fb_offset && (m - 2 - fb_offset) % 2 == 0) begin
            j = (m - 2 - fb_offset) / 2;
            stopped = 0;
            for (i = 0; i < event_count; i = i + 1)
                if (j >= stop_first[i] && j < stop_end[i])
                    stopped = 1;
            fb_clk = !stopped;
        end else begin
            fb_clk = 1'b0;
        end
    endtask

    // Feedback word of fb cycle j, a quarter of the fb period after its edge
    task automatic drive_feedback(input integer m);
        integer j;

        if (fb_edge_count == 0 && m >= 2 + fb_offset && (m - 2 - fb_offset) % 2 == 0) begin
            j = (m - 2 - fb_offset) / 2;
            if (j < fb_words)
                {fb_i, fb_q} = feedback[j];
            else
                {fb_i, fb_q} = 24'd0;
        end
    endtask

    // INPUTS OF CYCLE K
    task automatic drive_cycle(input integer k);
        logic [127:0] operation;
        logic started;
        logic free;

        rst_n = core_reset_high[k];
        if (fb_reset_offset[k] == 0)
            fb_rst_n = fb_reset_high[k];
        {ens2_valid, ens2_i, ens2_q, ens1_valid, ens1_i, ens1_q, ens0_valid, ens0_i, ens0_q} = stimulus[k][74:0];

        // Master in reset
        if (!core_reset_high[k]) begin
            if (write_busy)
                $display("note: cycle %0d AXI operation %0d lost at reset", k, write_index);
            if (read_busy)
                $display("note: cycle %0d AXI operation %0d lost at reset", k, read_index);
            write_busy = 0;
            read_busy = 0;
            aw_pending = 0;
            w_pending = 0;
            ar_pending = 0;
        end

        // Bus operation start
        // An operation with the overlap flag needs only its own channel free, so two can start in one cycle.
        started = 1;
        while (started && core_reset_high[k] && k % 2 == 0 && next_operation < operation_count) begin
            operation = operations[next_operation];
            started = 0;
            if (op_of(operation) <= OP_READ && issue_of(operation) <= k) begin
                if (overlap_of(operation))
                    free = !waiting && (op_of(operation) == OP_WRITE ? !write_busy : !read_busy);
                else
                    free = all_idle();
                if (free) begin
                    started = 1;
                    if (op_of(operation) == OP_WRITE) begin
                        write_busy = 1;
                        write_index = next_operation;
                        write_operation = operation;
                        aw_pending = 1;
                        w_pending = 1;
                        aw_from = k + 2 * timing[next_operation][11:8];
                        w_from = k + 2 * timing[next_operation][15:12];
                        write_hold = timing[next_operation][7:0];
                        write_seen = 0;
                    end else begin
                        read_busy = 1;
                        read_index = next_operation;
                        read_operation = operation;
                        ar_pending = 1;
                        ar_from = k + 2 * timing[next_operation][11:8];
                        read_hold = timing[next_operation][7:0];
                        read_seen = 0;
                    end
                    next_operation = next_operation + 1;
                end else if (!late_reported[next_operation]) begin
                    late_reported[next_operation] = 1;
                    mismatch($sformatf("cycle %0d AXI operation late: operation %0d due at cycle %0d while operation %0d runs",
                                       k, next_operation, issue_of(operation), blocking_index(operation)));
                end
            end
        end

        s_axi_awvalid = aw_pending && k >= aw_from;
        s_axi_wvalid = w_pending && k >= w_from;
        s_axi_arvalid = ar_pending && k >= ar_from;
        s_axi_awaddr = s_axi_awvalid ? write_operation[79:64] : 16'd0;
        s_axi_wdata = s_axi_wvalid ? write_operation[63:32] : 32'd0;
        s_axi_wstrb = s_axi_wvalid ? write_operation[83:80] : 4'd0;
        s_axi_araddr = s_axi_arvalid ? read_operation[79:64] : 16'd0;
        s_axi_bready = !(write_busy && write_hold > 0);
        s_axi_rready = !(read_busy && read_hold > 0);
    endtask

    // AXI HANDSHAKES AT THE CTRL_CLK EDGE AFTER CYCLE K
    task automatic axi_edge(input integer k);
        logic [127:0] operation;
        logic [3:0] check;
        logic [31:0] mask;

        if (s_axi_awready !== s_axi_wready)
            mismatch($sformatf("cycle %0d s_axi_awready 0b%b and s_axi_wready 0b%b differ", k, s_axi_awready, s_axi_wready));
        if (s_axi_awready === 1'b1 && !(s_axi_awvalid && s_axi_wvalid))
            mismatch($sformatf("cycle %0d s_axi_awready with s_axi_awvalid 0b%b and s_axi_wvalid 0b%b", k, s_axi_awvalid,
                               s_axi_wvalid));
        if (s_axi_arready === 1'b1 && !s_axi_arvalid)
            mismatch($sformatf("cycle %0d s_axi_arready without s_axi_arvalid", k));

        // Write response
        if (write_busy && write_seen > 0 && s_axi_bvalid !== 1'b1) begin
            mismatch($sformatf("cycle %0d s_axi_bvalid fell before s_axi_bready, operation %0d", k, write_index));
            write_busy = 0;
        end
        if (s_axi_bvalid === 1'b1) begin
            if (s_axi_bresp !== RESP_OKAY && s_axi_bresp !== RESP_SLVERR)
                mismatch($sformatf("cycle %0d s_axi_bresp 0b%b is neither OKAY nor SLVERR", k, s_axi_bresp));
            operation = write_operation;
            check = operation[91:88];
            if (!write_busy || aw_pending || w_pending) begin
                mismatch($sformatf("cycle %0d s_axi_bvalid without an accepted write", k));
            end else begin
                if (write_seen == 0) begin
                    held_bresp = s_axi_bresp;
                    if (timing[write_index][31:16] != 0)
                        compare(k, $sformatf("first s_axi_bvalid cycle of operation %0d", write_index),
                                issue_of(operation) + timing[write_index][31:16], k);
                    if (check[0])
                        compare(k, $sformatf("s_axi_bresp of operation %0d", write_index), operation[87:86], s_axi_bresp);
                end else begin
                    compare(k, $sformatf("s_axi_bresp held for operation %0d", write_index), held_bresp, s_axi_bresp);
                end
                write_seen = write_seen + 1;
                if (s_axi_bready)
                    write_busy = 0;
                else
                    write_hold = write_hold - 1;
            end
        end

        // Read response
        if (read_busy && read_seen > 0 && s_axi_rvalid !== 1'b1) begin
            mismatch($sformatf("cycle %0d s_axi_rvalid fell before s_axi_rready, operation %0d", k, read_index));
            read_busy = 0;
        end
        if (s_axi_rvalid === 1'b1) begin
            if (s_axi_rresp !== RESP_OKAY && s_axi_rresp !== RESP_SLVERR)
                mismatch($sformatf("cycle %0d s_axi_rresp 0b%b is neither OKAY nor SLVERR", k, s_axi_rresp));
            if (s_axi_rresp === RESP_SLVERR && s_axi_rdata !== 32'd0)
                mismatch($sformatf("cycle %0d s_axi_rdata expected 0x0 with SLVERR actual 0x%0h", k, s_axi_rdata));
            operation = read_operation;
            check = operation[91:88];
            mask = operation[31:0];
            if (!read_busy || ar_pending) begin
                mismatch($sformatf("cycle %0d s_axi_rvalid without an accepted read", k));
            end else begin
                if (read_seen == 0) begin
                    held_rresp = s_axi_rresp;
                    held_rdata = s_axi_rdata;
                    if (timing[read_index][31:16] != 0)
                        compare(k, $sformatf("first s_axi_rvalid cycle of operation %0d", read_index),
                                issue_of(operation) + timing[read_index][31:16], k);
                    if (check[0])
                        compare(k, $sformatf("s_axi_rresp of operation %0d", read_index), operation[87:86], s_axi_rresp);
                    if (check[1])
                        compare(k, $sformatf("s_axi_rdata of operation %0d at 0x%h", read_index, operation[79:64]),
                                operation[63:32] & mask, s_axi_rdata & mask);
                end else begin
                    compare(k, $sformatf("s_axi_rresp held for operation %0d", read_index), held_rresp, s_axi_rresp);
                    compare(k, $sformatf("s_axi_rdata held for operation %0d", read_index), held_rdata, s_axi_rdata);
                end
                read_seen = read_seen + 1;
                if (s_axi_rready)
                    read_busy = 0;
                else
                    read_hold = read_hold - 1;
            end
        end

        // Request handshakes
        if (aw_pending && s_axi_awvalid && s_axi_awready === 1'b1)
            aw_pending = 0;
        if (w_pending && s_axi_wvalid && s_axi_wready === 1'b1)
            w_pending = 0;
        if (ar_pending && s_axi_arvalid && s_axi_arready === 1'b1)
            ar_pending = 0;
    endtask

    // INTERRUPT OPERATIONS
    task automatic irq_operations(input integer k);
        logic [127:0] operation;
        logic [31:0] limit;
        logic started;
        logic finished_now;

        finished_now = 0;
        if (waiting) begin
            limit = wait_operation[63:32];
            if (irq === 1'b1) begin
                waiting = 0;
                finished_now = 1;
            end else if (k - wait_start >= limit) begin
                mismatch($sformatf("cycle %0d irq expected high within %0d cycles of cycle %0d, operation %0d",
                                   k, limit, wait_start, wait_index));
                waiting = 0;
                finished_now = 1;
            end
        end

        started = 1;
        while (started && next_operation < operation_count) begin
            operation = operations[next_operation];
            started = 0;
            if (op_of(operation) >= OP_WAIT_IRQ && issue_of(operation) <= k) begin
                if (all_idle()) begin
                    started = 1;
                    wait_index = next_operation;
                    wait_operation = operation;
                    next_operation = next_operation + 1;
                    if (op_of(operation) == OP_IRQ_LOW)
                        compare(k, $sformatf("irq of operation %0d", wait_index), 32'd0, irq);
                    else if (irq !== 1'b1) begin
                        waiting = 1;
                        wait_start = k;
                    end
                    finished_now = !waiting;
                end else if (!late_reported[next_operation]) begin
                    late_reported[next_operation] = 1;
                    mismatch($sformatf("cycle %0d AXI operation late: operation %0d due at cycle %0d while operation %0d runs",
                                       k, next_operation, issue_of(operation), blocking_index(operation)));
                end
            end
        end

        // A bus operation due in the cycle that an interrupt operation ends in has missed its start
        if (finished_now && next_operation < operation_count) begin
            operation = operations[next_operation];
            if (op_of(operation) <= OP_READ && issue_of(operation) <= k && !late_reported[next_operation]) begin
                late_reported[next_operation] = 1;
                mismatch($sformatf("cycle %0d AXI operation late: operation %0d due at cycle %0d while operation %0d runs",
                                   k, next_operation, issue_of(operation), wait_index));
            end
        end
    endtask

    // OUTPUTS OF CYCLE K
    task automatic sample_cycle(input integer k);
        logic [35:0] line;
        logic [41:0] ctrl_outputs;
        logic judged;
        logic in_reset;

        judged = (k >= SETTLE_CYCLES);
        in_reset = !core_reset_high[k];
        line = expected[k];
        ctrl_outputs = {s_axi_awready, s_axi_wready, s_axi_bresp, s_axi_bvalid, s_axi_arready, s_axi_rdata, s_axi_rresp,
                        s_axi_rvalid, irq};

        // Unknown outputs
        if (irq_from_start || judged)
            check_known(k, "irq", irq);
        if (judged && $isunknown({dac_valid, dac_i, dac_q, ens0_ready, ens1_ready, ens2_ready, ctrl_outputs})) begin
            check_known(k, "dac_valid", dac_valid);
            check_known(k, "dac_i", dac_i);
            check_known(k, "dac_q", dac_q);
            check_known(k, "ens0_ready", ens0_ready);
            check_known(k, "ens1_ready", ens1_ready);
            check_known(k, "ens2_ready", ens2_ready);
            check_known(k, "s_axi_awready", s_axi_awready);
            check_known(k, "s_axi_wready", s_axi_wready);
            check_known(k, "s_axi_bresp", s_axi_bresp);
            check_known(k, "s_axi_bvalid", s_axi_bvalid);
            check_known(k, "s_axi_arready", s_axi_arready);
            check_known(k, "s_axi_rdata", s_axi_rdata);
            check_known(k, "s_axi_rresp", s_axi_rresp);
            check_known(k, "s_axi_rvalid", s_axi_rvalid);
        end

        // Outputs held in reset
        if (judged && in_reset) begin
            compare(k, "ens0_ready in reset", 0, ens0_ready);
            compare(k, "ens1_ready in reset", 0, ens1_ready);
            compare(k, "ens2_ready in reset", 0, ens2_ready);
            compare(k, "s_axi_awready in reset", 0, s_axi_awready);
            compare(k, "s_axi_wready in reset", 0, s_axi_wready);
            compare(k, "s_axi_arready in reset", 0, s_axi_arready);
            compare(k, "s_axi_bvalid in reset", 0, s_axi_bvalid);
            compare(k, "s_axi_rvalid in reset", 0, s_axi_rvalid);
            compare(k, "irq in reset", 0, irq);
            compare(k, "dac_valid in reset", 0, dac_valid);
            compare(k, "dac_i in reset", 0, dac_i);
            compare(k, "dac_q in reset", 0, dac_q);
        end

        // Expected outputs
        if (judged && line[33]) begin
            compare(k, "ens0_ready", line[29], ens0_ready);
            compare(k, "ens1_ready", line[30], ens1_ready);
            compare(k, "ens2_ready", line[31], ens2_ready);
        end
        if (judged && line[32]) begin
            compare(k, "dac_valid", line[28], dac_valid);
            compare(k, "dac_i", line[27:14], dac_i);
            compare(k, "dac_q", line[13:0], dac_q);
        end

        // DAC rhythm
        if (in_reset) begin
            dac_state = 0;
        end else if (dac_state == 0) begin
            dac_state = 1;
            dac_deadline = k + RELEASE_CYCLES;
        end
        if (judged && dac_state == 1) begin
            if (dac_valid === 1'b1) begin
                dac_state = 2;
            end else if (k >= dac_deadline) begin
                mismatch($sformatf("cycle %0d dac_valid expected high by cycle %0d after the reset release", k, dac_deadline));
                dac_state = 2;
            end
        end else if (judged && dac_state == 2) begin
            compare(k, "dac_valid rhythm", !previous_dac_valid, dac_valid);
            if (previous_dac_valid === 1'b1) begin
                compare(k, "dac_i hold", previous_dac_i, dac_i);
                compare(k, "dac_q hold", previous_dac_q, dac_q);
            end
        end

        // Control outputs change only at ctrl_clk edges
        if (judged && k % 2 == 1 && !in_reset && core_reset_high[k - 1] && ctrl_outputs !== previous_ctrl_outputs)
            mismatch($sformatf("cycle %0d AXI or irq outputs changed between ctrl_clk edges, 0x%h then 0x%h",
                               k, previous_ctrl_outputs, ctrl_outputs));

        // AXI and interrupt operations
        if (judged && !in_reset && k % 2 == 1)
            axi_edge(k);
        if (judged)
            irq_operations(k);

        // Figures
        if (workload && k >= window_start && k < window_end) begin
            if (ens0_valid && ens0_ready === 1'b1)
                ensemble_count[0] = ensemble_count[0] + 1;
            if (ens1_valid && ens1_ready === 1'b1)
                ensemble_count[1] = ensemble_count[1] + 1;
            if (ens2_valid && ens2_ready === 1'b1)
                ensemble_count[2] = ensemble_count[2] + 1;
            if (dac_valid === 1'b1)
                dac_count = dac_count + 1;
        end

        previous_dac_valid = dac_valid;
        previous_dac_i = dac_i;
        previous_dac_q = dac_q;
        previous_ctrl_outputs = ctrl_outputs;
    endtask

    // END OF RUN
    task automatic end_run();
        integer fewest;
        real window;

        if (finished)
            return;

        if (write_busy)
            mismatch($sformatf("AXI operation %0d not complete at the end of the run", write_index));
        if (read_busy)
            mismatch($sformatf("AXI operation %0d not complete at the end of the run", read_index));
        if (waiting)
            mismatch($sformatf("AXI operation %0d not complete at the end of the run", wait_index));
        if (next_operation < operation_count)
            mismatch($sformatf("AXI operation %0d never started, due at cycle %0d", next_operation,
                               issue_of(operations[next_operation])));

        if (workload) begin
            window = window_end - window_start;
            fewest = ensemble_count[0];
            if (ensemble_count[1] < fewest)
                fewest = ensemble_count[1];
            if (ensemble_count[2] < fewest)
                fewest = ensemble_count[2];
            $display("ensemble transfers %0d %0d %0d, dac samples %0d in %0d cycles", ensemble_count[0],
                     ensemble_count[1], ensemble_count[2], dac_count, window_end - window_start);
            if (fewest == 0 || dac_count == 0) begin
                mismatch("no ensemble transfer or no DAC sample in the figure window");
            end else begin
                $display("FIGURE cycles_per_ensemble_sample %.3f", window / fewest);
                $display("FIGURE cycles_per_dac_sample %.3f", window / dac_count);
            end
        end

        finish_run();
    endtask

    // MAIN SEQUENCE
    initial begin
        core_clk = 1'b0;
        ctrl_clk = 1'b0;
        fb_clk = 1'b0;
        rst_n = 1'b0;
        fb_rst_n = 1'b0;
        {ens2_valid, ens2_i, ens2_q, ens1_valid, ens1_i, ens1_q, ens0_valid, ens0_i, ens0_q} = 75'd0;
        fb_i = 12'd0;
        fb_q = 12'd0;
        s_axi_awaddr = 16'd0;
        s_axi_awvalid = 1'b0;
        s_axi_wdata = 32'd0;
        s_axi_wstrb = 4'd0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b1;
        s_axi_araddr = 16'd0;
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b1;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = 8'd0;

        mismatches = 0;
        loaded = 0;
        next_operation = 0;
        write_busy = 0;
        write_index = 0;
        write_operation = 128'd0;
        read_busy = 0;
        read_index = 0;
        read_operation = 128'd0;
        waiting = 0;
        wait_index = 0;
        wait_operation = 128'd0;
        aw_pending = 0;
        w_pending = 0;
        ar_pending = 0;
        aw_from = 0;
        w_from = 0;
        ar_from = 0;
        write_hold = 0;
        read_hold = 0;
        write_seen = 0;
        read_seen = 0;
        held_bresp = 0;
        held_rresp = 0;
        held_rdata = 0;
        wait_start = 0;
        previous_dac_valid = 0;
        previous_dac_i = 0;
        previous_dac_q = 0;
        previous_ctrl_outputs = 0;
        dac_state = 0;
        dac_deadline = 0;
        ensemble_count[0] = 0;
        ensemble_count[1] = 0;
        ensemble_count[2] = 0;
        dac_count = 0;

        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 12.207;
        quarter_ns = period_ns / 4.0;
        finished = 0;
        load_case();
        loaded = !finished;
        if (loaded)
            $display("case %s, %0d cycles, period %.3f ns", test_name, cycles, period_ns);

        // Core edge k at quarter 4k+2, inputs at 4k+3, outputs of cycle k at 4k+5.
        // Waiting for an absolute time keeps rounding to the time precision from adding up.
        for (q = 1; q <= 4 * cycles + 1 && !finished; q = q + 1) begin
            #(q * quarter_ns - $realtime);
            case (q % 4)
                0: clock_fall(q / 4);
                1: if (q >= 5) sample_cycle((q - 5) / 4);
                2: begin
                    clock_rise((q - 2) / 4);
                    drive_feedback((q - 2) / 4);
                end
                3: drive_cycle((q - 3) / 4);
            endcase
        end

        end_run();
    end

    // FREE-RUNNING FEEDBACK CLOCK
    // Each edge time comes from the case. The clock falls and the data change halfway and a quarter of the way to
    // the next edge, and the case keeps every edge a few ps away from the core edges and input changes.
    initial begin : free_feedback_clock
        integer j;
        real rise_ns;
        real next_ns;

        #1;
        wait (loaded === 1'b1 || finished);
        for (j = 0; j < fb_edge_count && !finished; j = j + 1) begin
            rise_ns = fb_edge_ps[j] / 1000.0;
            next_ns = (j + 1 < fb_edge_count) ? fb_edge_ps[j + 1] / 1000.0 : rise_ns + 2.0 * period_ns;
            #(rise_ns - $realtime);
            fb_clk = 1'b1;
            #(rise_ns + (next_ns - rise_ns) / 4.0 - $realtime);
            if (j < fb_words)
                {fb_i, fb_q} = feedback[j];
            else
                {fb_i, fb_q} = 24'd0;
            #(rise_ns + (next_ns - rise_ns) / 2.0 - $realtime);
            fb_clk = 1'b0;
        end
    end

    // MOVED FEEDBACK RESET
    // An fb_rst_n event with an offset changes the pin at its own time in the cycle, which the case keeps clear
    // of the quarters of the period and of every fb_clk edge.
    initial begin : moved_feedback_reset
        integer k;

        #1;
        wait (loaded === 1'b1 || finished);
        for (k = 0; k < cycles && !finished; k = k + 1) begin
            if (fb_reset_offset[k] != 0) begin
                #(k * period_ns + period_ns / 2.0 + fb_reset_offset[k] * period_ns / OFFSET_STEPS - $realtime);
                fb_rst_n = fb_reset_high[k];
            end
        end
    end

    // WATCHDOG
    // Start after time 0, since a random start can leave loaded high before the main sequence clears it.
    initial begin
        #1;
        wait (loaded === 1'b1);
        #((cycles + 64) * period_ns);
        $display("mismatch: watchdog time-out at %.1f ns, the run should end after cycle %0d", $realtime, cycles - 1);
        $display("BENCH FAIL");
        $finish;
    end

endmodule
