// ---------------------------------------------------------------------------
// bce_tracker_retire.v
// Retire queue, payload read and training updates
// ---------------------------------------------------------------------------

module bce_tracker_retire (
    input  wire         clk,
    input  wire         reset_n,

    input  wire [1:0]   ret_valid,
    input  wire [13:0]  ret_block,

    input  wire [127:0] block_valid,
    input  wire [255:0] branch_live,
    input  wire [255:0] branch_mispredicted,

    output reg  [1:0]   payload_read_enable,
    output reg  [11:0]  payload_read_address,
    input  wire [127:0] payload_read_data,

    output reg  [127:0] retire_clear,

    output reg  [3:0]   up_valid,
    output reg  [59:0]  up_index,
    output reg  [3:0]   up_reset,

    output reg  [15:0]  retires_queued,
    output reg  [15:0]  retires_dropped
);

    // Entry: {position, arrival, block[6:0]}
    localparam ENTRY = 9;

    reg [1:0]   valid_q;
    reg [13:0]  block_q;

    reg [27:0]  queue_block;
    reg [2:0]   queue_count;

    reg [1:0]   read_active;
    reg [11:0]  read_row;
    reg [1:0]   read_port;
    reg         drop_active;
    reg [6:0]   drop_block;

    integer a;
    integer e;
    integer i;
    integer k;
    integer x;

    // ---- Input register ------------------------------------------------------

    always @(posedge clk) begin
        if (!reset_n) begin
            valid_q <= 2'b00;
        end else begin
            valid_q <= ret_valid;
        end
    end

    always @(posedge clk) begin
        block_q <= ret_block;
    end

    // ---- Service list --------------------------------------------------------

    // Queued retirements come first, then this cycle's in port order
    wire [3:0]  queue_mask     = 4'b1111 >> (3'd4 - queue_count);
    wire [1:0]  arrival_mask   = valid_q[0] ? valid_q : {1'b0, valid_q[1]};
    wire [8:0]  first_arrival  = valid_q[0] ? {1'b0, 1'b1, block_q[6:0]} : {1'b1, 1'b1, block_q[13:7]};
    wire [8:0]  second_arrival = {1'b1, 1'b1, block_q[13:7]};

    reg  [35:0] queue_masked;
    reg  [53:0] list_entry;
    reg  [5:0]  list_valid;

    always @(*) begin
        for (e = 0; e < 4; e = e + 1) begin
            queue_masked[ENTRY*e +: ENTRY] = queue_mask[e] ? {2'b00, queue_block[7*e +: 7]} : {ENTRY{1'b0}};
        end
        list_entry = {18'd0, queue_masked} | ({36'd0, second_arrival, first_arrival} << (ENTRY * queue_count));
        list_valid = {2'b00, queue_mask} | ({4'b0000, arrival_mask} << queue_count);
    end

    wire [8:0] head0 = list_entry[8:0];
    wire [8:0] head1 = list_entry[17:9];

    // ---- Serve ---------------------------------------------------------------

    // In order: the second head goes only if it reads the other array
    wire       serve0 = list_valid[0];
    wire       serve1 = list_valid[1] && (head1[0] != head0[0]);
    wire [1:0] served = {1'b0, serve0} + {1'b0, serve1};

    // A retirement from the queue takes the port pair left free by a new one
    wire port0 = head0[7] ? head0[8] : (serve1 && head1[7] && !head1[8]);
    wire port1 = head1[7] ? head1[8] : 1'b1;

    reg       take0;
    reg       take1;
    reg [1:0] read_port_next;

    always @(*) begin
        for (a = 0; a < 2; a = a + 1) begin
            take0 = serve0 && (head0[0] == a[0]);
            take1 = serve1 && (head1[0] == a[0]);
            payload_read_enable[a]         = take0 || take1;
            payload_read_address[6*a +: 6] = take0 ? head0[6:1] : head1[6:1];
            read_port_next[a]              = take0 ? port0 : port1;
        end
    end

    // ---- Queue ---------------------------------------------------------------

    wire [53:0] rest_entry = list_entry >> (ENTRY * served);
    wire [5:0]  rest_valid = list_valid >> served;

    // Only a fifth waiting entry can overflow, and it is always a new one
    wire        dropped = rest_valid[4];

    reg  [1:0]  queued;

    always @(*) begin
        queued = 2'd0;
        for (e = 0; e < 4; e = e + 1) begin
            queued = queued + {1'b0, rest_valid[e] && rest_entry[ENTRY*e + 7]};
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            queue_count <= 3'd0;
        end else begin
            queue_count <= {2'b00, rest_valid[0]} + {2'b00, rest_valid[1]} + {2'b00, rest_valid[2]} + {2'b00, rest_valid[3]};
        end
    end

    always @(posedge clk) begin
        for (e = 0; e < 4; e = e + 1) begin
            queue_block[7*e +: 7] <= rest_entry[ENTRY*e +: 7];
        end
    end

    // ---- Read stage ----------------------------------------------------------

    always @(posedge clk) begin
        if (!reset_n) begin
            read_active <= 2'b00;
            drop_active <= 1'b0;
        end else begin
            read_active <= payload_read_enable;
            drop_active <= dropped;
        end
    end

    always @(posedge clk) begin
        read_row   <= payload_read_address;
        read_port  <= read_port_next;
        drop_block <= rest_entry[4*ENTRY +: 7];
    end

    // ---- Block release -------------------------------------------------------

    always @(*) begin
        for (x = 0; x < 128; x = x + 1) begin
            retire_clear[x] = (read_active[x[0]] && (read_row[6*x[0] +: 6] == x[6:1])) || (drop_active && (drop_block == x[6:0]));
        end
    end

    // ---- Training updates ----------------------------------------------------

    reg [6:0]  block;
    reg [3:0]  array_valid;
    reg [59:0] array_index;
    reg [3:0]  array_reset;
    reg [1:0]  pair_source;
    reg [1:0]  pair_active;
    reg [3:0]  up_valid_next;
    reg [59:0] up_index_next;
    reg [3:0]  up_reset_next;

    // Flags as they stand after the payload read edge
    always @(*) begin
        for (a = 0; a < 2; a = a + 1) begin
            block = {read_row[6*a +: 6], a[0]};
            for (k = 0; k < 2; k = k + 1) begin
                array_valid[2*a + k]            = block_valid[block] && branch_live[2*block + k] && payload_read_data[64*a + 18*k + 15];
                array_index[15*(2*a + k) +: 15] = payload_read_data[64*a + 18*k +: 15];
                array_reset[2*a + k]            = branch_mispredicted[2*block + k];
            end
        end

        for (i = 0; i < 2; i = i + 1) begin
            pair_source[i] = read_active[1] && (read_port[1] == i[0]);
            pair_active[i] = pair_source[i] || (read_active[0] && (read_port[0] == i[0]));
            for (k = 0; k < 2; k = k + 1) begin
                up_valid_next[2*i + k]            = pair_active[i] && array_valid[2*pair_source[i] + k];
                up_index_next[15*(2*i + k) +: 15] = array_index[15*(2*pair_source[i] + k) +: 15];
                up_reset_next[2*i + k]            = pair_active[i] && array_reset[2*pair_source[i] + k];
            end
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            up_valid <= 4'd0;
        end else begin
            up_valid <= up_valid_next;
        end
    end

    always @(posedge clk) begin
        up_index <= up_index_next;
        up_reset <= up_reset_next;
    end

    // ---- Status counters -----------------------------------------------------

    always @(posedge clk) begin
        if (!reset_n) begin
            retires_queued  <= 16'd0;
            retires_dropped <= 16'd0;
        end else begin
            retires_queued  <= retires_queued + {14'd0, queued};
            retires_dropped <= retires_dropped + {15'd0, dropped};
        end
    end

endmodule
