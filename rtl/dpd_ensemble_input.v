// Four-word input FIFO of one ensemble with its frame sample register.
module dpd_ensemble_input (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_valid,
    output reg         in_ready,
    input  wire [11:0] in_i,
    input  wire [11:0] in_q,
    input  wire        pop,
    output reg  [11:0] sample_i,
    output reg  [11:0] sample_q,
    output reg  [7:0]  underflow_count,
    input  wire        underflow_clear
);

    reg  [23:0] word0;
    reg  [23:0] word1;
    reg  [23:0] word2;
    reg  [23:0] word3;
    reg  [1:0]  read_pointer;
    reg  [1:0]  write_pointer;
    reg  [2:0]  count;

    wire        push = in_valid && in_ready;
    wire        empty = (count == 3'd0);
    wire        take = pop && !empty;
    wire        underflow = pop && empty;
    wire [2:0]  next_count = count + {2'b00, push} - {2'b00, take};

    reg  [23:0] head;

    always @(*) begin
        case (read_pointer)
            2'd0:    head = word0;
            2'd1:    head = word1;
            2'd2:    head = word2;
            default: head = word3;
        endcase
    end

    // STORAGE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word0 <= 24'd0;
            word1 <= 24'd0;
            word2 <= 24'd0;
            word3 <= 24'd0;
        end else if (push) begin
            case (write_pointer)
                2'd0:    word0 <= {in_i, in_q};
                2'd1:    word1 <= {in_i, in_q};
                2'd2:    word2 <= {in_i, in_q};
                default: word3 <= {in_i, in_q};
            endcase
        end
    end

    // POINTERS AND READY
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= 2'd0;
            write_pointer <= 2'd0;
            count <= 3'd0;
            in_ready <= 1'b0;
        end else begin
            if (push)
                write_pointer <= write_pointer + 2'd1;
            if (take)
                read_pointer <= read_pointer + 2'd1;
            count <= next_count;
            in_ready <= (next_count != 3'd4);
        end
    end

    // FRAME SAMPLE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_i <= 12'd0;
            sample_q <= 12'd0;
        end else if (take) begin
            sample_i <= head[23:12];
            sample_q <= head[11:0];
        end else if (underflow) begin
            sample_i <= 12'd0;
            sample_q <= 12'd0;
        end
    end

    // UNDERFLOW COUNT
    // The clear comes from a ctrl_clk register and is high at two core edges. It acts once, at the
    // first of them, which is one edge after the write, so an underflow at that edge or the one
    // before it stays counted.
    reg         clear_seen;
    reg         underflow_before;

    wire        clear_now = underflow_clear && !clear_seen;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_seen <= 1'b0;
            underflow_before <= 1'b0;
        end else begin
            clear_seen <= underflow_clear;
            underflow_before <= underflow;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            underflow_count <= 8'd0;
        else if (clear_now)
            underflow_count <= {7'd0, underflow_before} + {7'd0, underflow};
        else if (underflow && underflow_count != 8'hFF)
            underflow_count <= underflow_count + 8'd1;
    end

endmodule
