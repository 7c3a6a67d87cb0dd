package rsb_pkg;

  // sizing
  localparam int QUEUES = 32;
  localparam int CLASS_BITS = $clog2(QUEUES);
  localparam int SLICES = 8;
  localparam int NODES = 256;
  localparam int NODE_BITS = 8;
  localparam int CONN_BITS = 11;
  localparam int LOCAL_BITS = 8;
  localparam int PSN_BITS = 24;

  // nack lane word
  localparam int NACK_BITS = 64;
  localparam int NACK_CONN_LSB = 0;
  localparam int NACK_PSN_LSB = 11;
  localparam int NACK_REASON_LSB = 35;
  localparam int NACK_URGENCY_LSB = 38;
  localparam int NACK_PATH_LSB = 40;
  localparam int REASON_BITS = 3;
  localparam int URGENCY_BITS = 2;
  localparam int PATH_BITS = 4;
  localparam int KEY_BITS = REASON_BITS + URGENCY_BITS + PATH_BITS;

  // window update lane word
  localparam int WUPD_BITS = 48;
  localparam int WUPD_CONN_LSB = 0;
  localparam int WUPD_OP_LSB = 11;
  localparam int WUPD_VALUE_LSB = 13;

  typedef enum logic [1:0] {
    WUPD_OPEN = 2'd0,
    WUPD_SENT = 2'd1,
    WUPD_ACK = 2'd2,
    WUPD_CLOSE = 2'd3
  } wupd_op_t;

  // fetch port word
  localparam int FETCH_BITS = 64;
  localparam int FETCH_CONN_LSB = 0;
  localparam int FETCH_PSN_LSB = 11;
  localparam int FETCH_CLASS_LSB = 35;

  // words on the slice ports, with the slice bits of the connection stripped
  localparam int SLICE_NACK_BITS = LOCAL_BITS + PSN_BITS + KEY_BITS;
  localparam int SLICE_NACK_PSN_LSB = 8;
  localparam int SLICE_NACK_REASON_LSB = 32;
  localparam int SLICE_NACK_URGENCY_LSB = 35;
  localparam int SLICE_NACK_PATH_LSB = 37;
  localparam int SLICE_WUPD_BITS = LOCAL_BITS + 2 + PSN_BITS;
  localparam int SLICE_WUPD_OP_LSB = 8;
  localparam int SLICE_WUPD_VALUE_LSB = 10;
  localparam int SLICE_FETCH_BITS = LOCAL_BITS + PSN_BITS + CLASS_BITS;
  localparam int SLICE_FETCH_PSN_LSB = 8;
  localparam int SLICE_FETCH_CLASS_LSB = 32;

  // configuration bus from the top to every slice
  localparam int CFG_ADDR_BITS = 5;
  localparam int CFG_DATA_BITS = 8;

  // slice event pulses
  localparam int EVENTS = 3;
  localparam int EVT_DUPLICATE = 0;
  localparam int EVT_OUTSIDE = 1;
  localparam int EVT_DISCARD = 2;

  // scan
  localparam int SLICE_CHAINS = 8;
  localparam int TOP_CHAINS = 17;

  // class of a nack: the key {urgency, reason, path} folded by xor into CLASS_BITS
  function automatic logic [CLASS_BITS-1:0] class_of(input logic [REASON_BITS-1:0] reason,
                                                     input logic [URGENCY_BITS-1:0] urgency,
                                                     input logic [PATH_BITS-1:0] path);
    logic [KEY_BITS-1:0] key;
    logic [CLASS_BITS-1:0] folded;
    key = {urgency, reason, path};
    folded = '0;
    for (int bit_index = 0; bit_index < KEY_BITS; bit_index++) begin
      folded[bit_index % CLASS_BITS] = folded[bit_index % CLASS_BITS] ^ key[bit_index];
    end
    return folded;
  endfunction

endpackage
