// AXI4-Lite slave with the control and status registers of the block.
module dpd_axi_regs #(
    parameter TAPS = 3
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // AXI4-LITE
    input  wire [15:0] s_axi_awaddr,
    input  wire        s_axi_awvalid,
    output wire        s_axi_awready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    input  wire        s_axi_wvalid,
    output wire        s_axi_wready,
    output wire [1:0]  s_axi_bresp,
    output reg         s_axi_bvalid,
    input  wire        s_axi_bready,
    input  wire [15:0] s_axi_araddr,
    input  wire        s_axi_arvalid,
    output wire        s_axi_arready,
    output reg  [31:0] s_axi_rdata,
    output wire [1:0]  s_axi_rresp,
    output reg         s_axi_rvalid,
    input  wire        s_axi_rready,
    output reg         irq,

    // CONFIGURATION
    output wire        cfg_auto,
    output wire        cfg_mute,
    output wire [15:0] cfg_loop_gain_i,
    output wire [15:0] cfg_loop_gain_q,
    output reg  [4:0]  cfg_mu_shift,
    output reg  [8:0]  cfg_threshold,
    output reg  [8:0]  rot_inc0,
    output reg  [8:0]  rot_inc1,
    output reg  [8:0]  rot_inc2,

    // COMMAND PORT
    output reg         cmd_toggle,
    output reg         cmd_capture,
    output reg         cmd_adapt,
    output reg         cmd_abort,
    input  wire        cmd_ack_toggle,

    // HOST PORT
    output reg         host_req_toggle,
    output reg         host_write,
    output reg  [13:0] host_addr,
    output reg  [31:0] host_wdata,
    output reg  [3:0]  host_wstrb,
    input  wire        host_ack_toggle,
    input  wire [31:0] host_rdata,
    input  wire        host_error,

    // CORE STATUS
    input  wire        busy,
    input  wire        init_done,
    input  wire        snapshot_valid,
    input  wire [5:0]  corr_lag,
    input  wire [9:0]  corr_real,
    input  wire [9:0]  corr_imag,
    input  wire [6:0]  event_toggle,
    input  wire [7:0]  underflow_count0,
    input  wire [7:0]  underflow_count1,
    input  wire [7:0]  underflow_count2,
    output reg         underflow_clear
);

    // REGISTER WORD ADDRESSES
    localparam [3:0] INDEX_ID          = 4'd0;
    localparam [3:0] INDEX_CONFIG      = 4'd1;
    localparam [3:0] INDEX_CONTROL     = 4'd2;
    localparam [3:0] INDEX_COMMAND     = 4'd3;
    localparam [3:0] INDEX_STATUS      = 4'd4;
    localparam [3:0] INDEX_IRQ_ENABLE  = 4'd5;
    localparam [3:0] INDEX_LOOP_GAIN   = 4'd6;
    localparam [3:0] INDEX_MU_SHIFT    = 4'd7;
    localparam [3:0] INDEX_THRESHOLD   = 4'd8;
    localparam [3:0] INDEX_CORR_LAG    = 4'd9;
    localparam [3:0] INDEX_CORR_COUNTS = 4'd10;
    localparam [3:0] INDEX_ROT_INC0    = 4'd11;
    localparam [3:0] INDEX_ROT_INC1    = 4'd12;
    localparam [3:0] INDEX_ROT_INC2    = 4'd13;
    localparam [3:0] INDEX_UNDERFLOW   = 4'd14;

    localparam [31:0] ID_VALUE = 32'h4D44_5044;

    // Table taps 0 to 3 and both snapshots lie in 0x1000 to 0x37FF.
    function is_memory;
        input [4:0] page;          // byte address bits 15:11
        begin
            is_memory = (page[4:3] == 2'b00) && (page[2:1] != 2'b00) && (page[2:0] != 3'b111);
        end
    endfunction

    // CHANNEL STATE
    reg         write_ready;
    reg         write_pending;     // from ready until the response handshake
    reg         write_memory;
    reg  [13:0] write_address;     // byte address bits 15:2
    reg         write_response_due;
    reg         write_error;
    reg         bresp_error;

    reg         read_ready;
    reg         read_pending;
    reg         read_memory;
    reg  [13:0] read_address;
    reg         read_response_due;
    reg         read_error;
    reg         rresp_error;

    reg         host_waiting;

    // STORED REGISTERS
    reg         control_auto;
    reg         control_mute;
    reg  [6:0]  irq_enable;
    reg  [31:0] loop_gain;
    reg  [6:0]  events;
    reg  [6:0]  event_seen;

    // REQUEST ORDERING
    wire write_memory_running = write_pending & write_memory & ~s_axi_bvalid;
    wire read_memory_running  = read_pending & read_memory & ~s_axi_rvalid;
    wire memory_running       = write_memory_running | read_memory_running;

    wire awaddr_memory = is_memory(s_axi_awaddr[15:11]);
    wire araddr_memory = is_memory(s_axi_araddr[15:11]);

    wire write_start = s_axi_awvalid & s_axi_wvalid & ~write_pending & ~(awaddr_memory & memory_running);

    // A memory write raised at this edge keeps a waiting memory read back, so the write goes first.
    wire read_block = araddr_memory & (memory_running | (write_start & awaddr_memory));
    wire read_start = s_axi_arvalid & ~read_pending & ~read_block;

    // Masters hold valid until the handshake, so ready alone marks the handshake edge.
    wire write_handshake = write_ready;
    wire read_handshake  = read_ready;

    // WRITE DECODE
    wire        write_register_space = (write_address[13:10] == 4'd0);
    wire        write_register_row   = write_register_space & (write_address[9:4] == 6'd0);
    wire [3:0]  write_index          = write_address[3:0];
    wire        write_table          = (write_address[13:10] == 4'd1) | (write_address[13:10] == 4'd2);
    wire [1:0]  write_tap            = {write_address[11], write_address[9]};
    wire        write_forward        = write_table & ({30'd0, write_tap} < TAPS);

    wire select_control    = write_register_row & (write_index == INDEX_CONTROL);
    wire select_command    = write_register_row & (write_index == INDEX_COMMAND);
    wire select_status     = write_register_row & (write_index == INDEX_STATUS);
    wire select_irq_enable = write_register_row & (write_index == INDEX_IRQ_ENABLE);
    wire select_loop_gain  = write_register_row & (write_index == INDEX_LOOP_GAIN);
    wire select_mu_shift   = write_register_row & (write_index == INDEX_MU_SHIFT);
    wire select_threshold  = write_register_row & (write_index == INDEX_THRESHOLD);
    wire select_rot_inc0   = write_register_row & (write_index == INDEX_ROT_INC0);
    wire select_rot_inc1   = write_register_row & (write_index == INDEX_ROT_INC1);
    wire select_rot_inc2   = write_register_row & (write_index == INDEX_ROT_INC2);
    wire select_underflow  = write_register_row & (write_index == INDEX_UNDERFLOW);

    wire select_config = select_control | select_irq_enable | select_loop_gain | select_mu_shift
                       | select_threshold | select_rot_inc0 | select_rot_inc1 | select_rot_inc2;
    wire select_writable = select_config | select_command | select_status | select_underflow;

    wire [31:0] write_mask = {{8{s_axi_wstrb[3]}}, {8{s_axi_wstrb[2]}}, {8{s_axi_wstrb[1]}}, {8{s_axi_wstrb[0]}}};
    wire [31:0] write_data = s_axi_wdata & write_mask;

    wire config_write = write_handshake & select_config;

    // COMMAND DECISION
    wire [2:0] command_bits = write_data[2:0];
    wire       command_in_flight = cmd_toggle ^ cmd_ack_toggle;
    wire       command_abort = command_bits[2];
    wire       command_capture = command_bits[0] & ~command_abort;
    wire       command_adapt = command_bits[1] & ~command_bits[0] & ~command_abort;
    wire       command_start = command_capture | command_adapt;
    wire       command_given = (command_bits != 3'd0);

    wire command_refused = command_given & (command_in_flight | ~init_done | (command_start & busy) | (command_start & control_mute)
                                            | (command_adapt & ~snapshot_valid));
    wire command_accept  = write_handshake & select_command & command_given & ~command_refused;

    wire write_refused = write_register_space ? (~select_writable | (select_command & command_refused)) : ~write_forward;

    // READ DECODE
    wire        read_register_row = (read_address[13:4] == 10'd0);
    wire [3:0]  read_index        = read_address[3:0];
    wire        read_table        = (read_address[13:10] == 4'd1) | (read_address[13:10] == 4'd2);
    wire [1:0]  read_tap          = {read_address[11], read_address[9]};
    wire        read_snapshot     = (read_address[13:9] == 5'b00110);
    wire        read_forward      = (read_table & ({30'd0, read_tap} < TAPS)) | read_snapshot;

    // The core's status bits are read as they stand, so the events read with them include those
    // raised since the last ctrl_clk edge.
    wire [6:0]  event_raised = event_toggle ^ event_seen;
    wire [6:0]  events_now = events | event_raised;

    reg  [31:0] register_value;
    reg         register_mapped;

    always @(*) begin
        register_value = 32'd0;
        register_mapped = read_register_row;
        case (read_index)
            INDEX_ID:          register_value = ID_VALUE;
            INDEX_CONFIG:      register_value = TAPS;
            INDEX_CONTROL:     register_value = {30'd0, control_mute, control_auto};
            INDEX_STATUS:      register_value = {17'd0, events_now, 5'd0, snapshot_valid, init_done, busy};
            INDEX_IRQ_ENABLE:  register_value = {17'd0, irq_enable, 8'd0};
            INDEX_LOOP_GAIN:   register_value = loop_gain;
            INDEX_MU_SHIFT:    register_value = {27'd0, cfg_mu_shift};
            INDEX_THRESHOLD:   register_value = {23'd0, cfg_threshold};
            INDEX_CORR_LAG:    register_value = {26'd0, corr_lag};
            INDEX_CORR_COUNTS: register_value = {6'd0, corr_real, 6'd0, corr_imag};
            INDEX_ROT_INC0:    register_value = {23'd0, rot_inc0};
            INDEX_ROT_INC1:    register_value = {23'd0, rot_inc1};
            INDEX_ROT_INC2:    register_value = {23'd0, rot_inc2};
            INDEX_UNDERFLOW:   register_value = {8'd0, underflow_count2, underflow_count1, underflow_count0};
            INDEX_COMMAND:     register_value = 32'd0;
            default:           register_mapped = 1'b0;
        endcase
    end

    wire [31:0] read_value = register_mapped ? register_value : 32'd0;

    // HOST PORT
    // A register write may meet a forwarded read on one edge, so the request
    // takes the write only when the write itself is forwarded.
    wire host_write_start = write_handshake & write_forward;
    wire host_start = host_write_start | (read_handshake & read_forward);
    wire host_done  = host_waiting & (host_ack_toggle == host_req_toggle);

    // CLOCK GATES
    wire config_clk;
    wire host_clk;
    wire read_clk;

    reg  gate_flush;

    // Keep the gates open while reset is applied, so that a reset without a falling edge still clears the gated registers in simulation.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            gate_flush <= 1'b1;
        else
            gate_flush <= 1'b0;
    end

    wire config_enable = config_write | gate_flush;
    wire host_enable = host_start | gate_flush;
    wire read_load = read_handshake | (host_done & ~host_write);
    wire read_enable = read_load | gate_flush;

    dpd_clock_gate u_gate_config (
        .clk         (clk),
        .enable      (config_enable),
        .test_enable (scan_en),
        .gclk        (config_clk)
    );

    dpd_clock_gate u_gate_host (
        .clk         (clk),
        .enable      (host_enable),
        .test_enable (scan_en),
        .gclk        (host_clk)
    );

    dpd_clock_gate u_gate_read (
        .clk         (clk),
        .enable      (read_enable),
        .test_enable (scan_en),
        .gclk        (read_clk)
    );

    // WRITE CHANNEL
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ready <= 1'b0;
            write_pending <= 1'b0;
            write_memory <= 1'b0;
            write_address <= 14'd0;
        end else begin
            write_ready <= write_start;

            if (write_start) begin
                write_pending <= 1'b1;
                write_memory <= awaddr_memory;
                write_address <= s_axi_awaddr[15:2];
            end else if (s_axi_bvalid & s_axi_bready) begin
                write_pending <= 1'b0;
            end
        end
    end

    // WRITE RESPONSE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_response_due <= 1'b0;
            write_error <= 1'b0;
            s_axi_bvalid <= 1'b0;
            bresp_error <= 1'b0;
        end else begin
            write_response_due <= write_handshake & ~write_forward;

            if (write_handshake)
                write_error <= write_refused;

            if (write_response_due) begin
                s_axi_bvalid <= 1'b1;
                bresp_error <= write_error;
            end else if (host_done & host_write) begin
                s_axi_bvalid <= 1'b1;
                bresp_error <= host_error;
            end else if (s_axi_bready) begin
                s_axi_bvalid <= 1'b0;
            end
        end
    end

    // READ CHANNEL
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_ready <= 1'b0;
            read_pending <= 1'b0;
            read_memory <= 1'b0;
            read_address <= 14'd0;
        end else begin
            read_ready <= read_start;

            if (read_start) begin
                read_pending <= 1'b1;
                read_memory <= araddr_memory;
                read_address <= s_axi_araddr[15:2];
            end else if (s_axi_rvalid & s_axi_rready) begin
                read_pending <= 1'b0;
            end
        end
    end

    // READ RESPONSE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_response_due <= 1'b0;
            read_error <= 1'b0;
            s_axi_rvalid <= 1'b0;
            rresp_error <= 1'b0;
        end else begin
            read_response_due <= read_handshake & ~read_forward;

            if (read_handshake)
                read_error <= ~read_forward & ~register_mapped;

            if (read_response_due) begin
                s_axi_rvalid <= 1'b1;
                rresp_error <= read_error;
            end else if (host_done & ~host_write) begin
                s_axi_rvalid <= 1'b1;
                rresp_error <= host_error;
            end else if (s_axi_rready) begin
                s_axi_rvalid <= 1'b0;
            end
        end
    end

    // READ DATA
    always @(posedge read_clk or negedge rst_n) begin
        if (!rst_n)
            s_axi_rdata <= 32'd0;
        else if (read_handshake)
            s_axi_rdata <= read_value;
        else if (host_done & ~host_write)
            s_axi_rdata <= host_error ? 32'd0 : host_rdata;
    end

    // HOST REQUEST
    always @(posedge host_clk or negedge rst_n) begin
        if (!rst_n) begin
            host_req_toggle <= 1'b0;
            host_write <= 1'b0;
            host_addr <= 14'd0;
            host_wdata <= 32'd0;
            host_wstrb <= 4'd0;
        end else if (host_start) begin
            host_req_toggle <= ~host_req_toggle;
            host_write <= host_write_start;
            host_addr <= host_write_start ? write_address : read_address;
            host_wdata <= host_write_start ? write_data : 32'd0;
            host_wstrb <= host_write_start ? s_axi_wstrb : 4'd0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            host_waiting <= 1'b0;
        else if (host_start)
            host_waiting <= 1'b1;
        else if (host_done)
            host_waiting <= 1'b0;
    end

    // CONFIGURATION REGISTERS
    wire [6:0] irq_enable_written = (irq_enable & ~write_mask[14:8]) | write_data[14:8];
    wire [6:0] irq_enable_next = (config_write & select_irq_enable) ? irq_enable_written : irq_enable;

    always @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            control_auto <= 1'b0;
            control_mute <= 1'b0;
            irq_enable <= 7'd0;
            loop_gain <= 32'h4000_0000;
            cfg_mu_shift <= 5'd24;
            cfg_threshold <= 9'd96;
            rot_inc0 <= 9'd405;
            rot_inc1 <= 9'd0;
            rot_inc2 <= 9'd107;
        end else begin
            if (config_write & select_control) begin
                control_auto <= (control_auto & ~write_mask[0]) | write_data[0];
                control_mute <= (control_mute & ~write_mask[1]) | write_data[1];
            end

            if (config_write & select_irq_enable)
                irq_enable <= irq_enable_written;

            if (config_write & select_loop_gain)
                loop_gain <= (loop_gain & ~write_mask) | write_data;

            if (config_write & select_mu_shift)
                cfg_mu_shift <= (cfg_mu_shift & ~write_mask[4:0]) | write_data[4:0];

            if (config_write & select_threshold)
                cfg_threshold <= (cfg_threshold & ~write_mask[8:0]) | write_data[8:0];

            if (config_write & select_rot_inc0)
                rot_inc0 <= (rot_inc0 & ~write_mask[8:0]) | write_data[8:0];

            if (config_write & select_rot_inc1)
                rot_inc1 <= (rot_inc1 & ~write_mask[8:0]) | write_data[8:0];

            if (config_write & select_rot_inc2)
                rot_inc2 <= (rot_inc2 & ~write_mask[8:0]) | write_data[8:0];
        end
    end

    assign cfg_auto = control_auto;
    assign cfg_mute = control_mute;
    assign cfg_loop_gain_i = loop_gain[31:16];
    assign cfg_loop_gain_q = loop_gain[15:0];

    // EVENTS AND INTERRUPT
    wire [6:0] event_clear = (write_handshake & select_status) ? write_data[14:8] : 7'd0;
    wire [6:0] events_next = (events & ~event_clear) | event_raised;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_seen <= 7'd0;
            events <= 7'd0;
            irq <= 1'b0;
        end else begin
            event_seen <= event_toggle;
            events <= events_next;
            irq <= |(events_next & irq_enable_next);
        end
    end

    // COMMANDS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_toggle <= 1'b0;
            cmd_capture <= 1'b0;
            cmd_adapt <= 1'b0;
            cmd_abort <= 1'b0;
        end else if (command_accept) begin
            cmd_toggle <= ~cmd_toggle;
            cmd_capture <= command_capture;
            cmd_adapt <= command_adapt;
            cmd_abort <= command_abort;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            underflow_clear <= 1'b0;
        else
            underflow_clear <= write_handshake & select_underflow & (s_axi_wstrb != 4'd0);
    end

    // RESPONSE CODES
    assign s_axi_awready = write_ready;
    assign s_axi_wready  = write_ready;
    assign s_axi_arready = read_ready;
    assign s_axi_bresp   = {bresp_error, 1'b0};
    assign s_axi_rresp   = {rresp_error, 1'b0};

endmodule
