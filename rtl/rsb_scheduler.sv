module rsb_scheduler
  import rsb_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [QUEUES-1:0][7:0]      reloads,

  input  logic                        enqueue_valid,
  input  logic [CLASS_BITS-1:0]       enqueue_class,
  input  logic [7:0]                  enqueue_local,
  input  logic [PSN_BITS-1:0]         enqueue_psn,
  input  logic [NODE_BITS-1:0]        enqueue_next,
  output logic [NODE_BITS-1:0]        enqueue_node,

  output logic [1:0]                  entry_write_enable,
  output logic [6:0]                  entry_write_row,
  output logic [63:0]                 entry_write_data,
  output logic [1:0]                  entry_read_enable,
  output logic [6:0]                  entry_read_row,
  input  logic [1:0][63:0]            entry_read_data,

  input  logic                        pick_enable,
  output logic                        d1_valid,
  output logic [NODE_BITS-1:0]        d1_node,
  output logic [CLASS_BITS-1:0]       d1_queue,
  output logic [7:0]                  d1_local,
  output logic [PSN_BITS-1:0]         d1_psn,
  output logic                        busy
);

  localparam int NEXT_LSB = 32;

  logic [NODE_BITS-1:0]          head [QUEUES];
  logic [NODE_BITS-1:0]          tail [QUEUES];
  logic [NODE_BITS-1:0]          count [QUEUES];
  logic [QUEUES-1:0]             nonempty;
  logic [QUEUES-1:0]             current;
  logic [QUEUES-1:0]             after_current;
  logic [7:0]                    credit;
  logic                          credit_left;
  logic [QUEUES-1:0]             d1_hot;

  logic [NEXT_LSB+NODE_BITS-1:0] d1_word;
  logic [NODE_BITS-1:0]          d1_next;
  logic [QUEUES-1:0]             later;
  logic [QUEUES-1:0]             next_queue;
  logic                          stay;
  logic [QUEUES-1:0]             target;
  logic                          pick;
  logic [NODE_BITS-1:0]          head_of_current;
  logic [NODE_BITS-1:0]          head_of_next;
  logic [7:0]                    reload_of_next;
  logic [NODE_BITS-1:0]          pick_node;
  logic [CLASS_BITS-1:0]         target_index;

  // queues below each queue that hold a set bit, as a four-level prefix or
  function automatic logic [QUEUES-1:0] below(input logic [QUEUES-1:0] value);
    logic [QUEUES-1:0] prefix;
    prefix = value << 1;
    for (int shift = 1; shift < QUEUES; shift = shift * 2) begin
      prefix = prefix | (prefix << shift);
    end
    return prefix;
  endfunction

  // one-hot lowest set bit
  function automatic logic [QUEUES-1:0] lowest(input logic [QUEUES-1:0] value);
    return value & ~below(value);
  endfunction

  // payload and next pointer of the last picked node
  assign d1_word = entry_read_data[d1_node[7]][NEXT_LSB+NODE_BITS-1:0];
  assign d1_local = d1_word[7:0];
  assign d1_psn = d1_word[8 +: PSN_BITS];
  assign d1_next = d1_word[NEXT_LSB +: NODE_BITS];

  // weighted round robin over flops only, with one-hot queue selects
  assign later = nonempty & after_current;
  assign next_queue = (later != '0) ? lowest(later) : lowest(nonempty);
  assign stay = ((nonempty & current) != '0) & credit_left;
  assign target = stay ? current : next_queue;
  assign pick = pick_enable & (nonempty != '0);

  // The head of the queue picked in the last cycle comes from the entry macro's read data. That
  // choice is made per queue before the queue select, off the round robin's path.
  always_comb begin
    head_of_current = '0;
    head_of_next = '0;
    reload_of_next = '0;
    target_index = '0;
    for (int q = 0; q < QUEUES; q++) begin
      logic [NODE_BITS-1:0] head_now;
      head_now = (d1_valid & d1_hot[q]) ? d1_next : head[q];
      head_of_current = head_of_current | (head_now & {NODE_BITS{current[q]}});
      head_of_next = head_of_next | (head_now & {NODE_BITS{next_queue[q]}});
      reload_of_next = reload_of_next | (reloads[q] & {8{next_queue[q]}});
      target_index = target_index | (CLASS_BITS'(q) & {CLASS_BITS{target[q]}});
    end
  end

  assign pick_node = stay ? head_of_current : head_of_next;

  assign entry_read_enable[0] = pick & !pick_node[7];
  assign entry_read_enable[1] = pick & pick_node[7];
  assign entry_read_row = pick_node[6:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current <= QUEUES'(1);
      after_current <= below(QUEUES'(1));
      credit <= '0;
      credit_left <= 1'b0;
    end else if (pick) begin
      if (stay) begin
        credit <= credit - 8'd1;
        credit_left <= credit != 8'd1;
      end else begin
        current <= next_queue;
        after_current <= below(next_queue);
        credit <= reload_of_next;
        credit_left <= reload_of_next != 8'd0;
      end
    end
  end

  // d1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d1_valid <= 1'b0;
    end else begin
      d1_valid <= pick;
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      d1_node <= pick_node;
      d1_hot <= target;
      d1_queue <= target_index;
    end
  end

  // enqueue into the tail node
  assign enqueue_node = tail[enqueue_class];
  assign entry_write_enable[0] = enqueue_valid & !enqueue_node[7];
  assign entry_write_enable[1] = enqueue_valid & enqueue_node[7];
  assign entry_write_row = enqueue_node[6:0];
  assign entry_write_data = {{(64 - NEXT_LSB - NODE_BITS){1'b0}}, enqueue_next, enqueue_psn, enqueue_local};

  // per queue pointers and counts
  // The pick arrives late, so it only selects among prepared values.
  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      logic enqueued;
      logic picked;
      enqueued = enqueue_valid && (enqueue_class == CLASS_BITS'(q));
      picked = pick && target[q];
      if (!rst_n) begin
        head[q] <= NODE_BITS'(q);
        tail[q] <= NODE_BITS'(q);
        count[q] <= '0;
        nonempty[q] <= 1'b0;
      end else begin
        if (d1_valid && d1_hot[q]) begin
          head[q] <= d1_next;
        end
        if (enqueued) begin
          tail[q] <= enqueue_next;
        end
        if (picked && !enqueued) begin
          count[q] <= count[q] - 1'b1;
        end else if (enqueued && !picked) begin
          count[q] <= count[q] + 1'b1;
        end
        nonempty[q] <= enqueued | (count[q] > NODE_BITS'(1)) | (nonempty[q] & !picked);
      end
    end
  end

  assign busy = (nonempty != '0) | d1_valid;

endmodule
