// Shared sizes and inter-unit formats of the read-response subsystem
package rdma_pkg;

  // sizes
  localparam int NUM_PORTS    = 4;
  localparam int NUM_QPS      = 16;
  localparam int QP_W         = 4;
  localparam int NUM_RECORDS  = 8;
  localparam int NUM_TAGS     = 64;
  localparam int NUM_SLOTS    = 8;
  localparam int SLOT_W       = 3;
  localparam int PSN_W        = 24;
  localparam int HADDR_W      = 32;
  localparam int MTU_BYTES    = 4096;

  // frame stream word, RX FIFO and TX FIFO (36 bits)
  // Byte 0 of the frame is data[31:24]. nbytes and error are meaningful on the last word only.
  typedef struct packed {
    logic        last;
    logic        error;
    logic [1:0]  nbytes;      // valid bytes minus one
    logic [31:0] data;
  } frame_word_t;

  // host request (crossbar, bridge request FIFO)
  // Tag is {1'b0, engine[1:0], index[5:0]} from an engine and HOST_PORT_TAG from the host port.
  // Writes come only from the host port, are posted, cover one beat and use wdata and wbe with
  // little-endian lanes (lane i = address[2:0] == i).
  typedef struct packed {
    logic [8:0]         tag;
    logic               gen;
    logic               write;
    logic [HADDR_W-1:0] addr;
    logic [9:0]         len;         // 1 to 512, never crosses a 512-byte boundary
    logic [63:0]        wdata;
    logic [7:0]         wbe;
  } host_req_t;

  localparam logic [8:0] HOST_PORT_TAG = 9'h100;

  localparam logic [1:0] CPL_OK     = 2'd0;
  localparam logic [1:0] CPL_FAILED = 2'd1;   // made by the crossbar after a bridge reset
  localparam logic [1:0] CPL_ERROR  = 2'd2;   // bridge: address outside memory

  // host completion (91 bits, carried in the 108-bit completion FIFO)
  // offset is the beat index counted from beat (addr >> 3) of the request.
  // data lane i holds the byte at address {beat, i[2:0]}.
  typedef struct packed {
    logic [8:0]  tag;
    logic        gen;
    logic [5:0]  offset;
    logic        last;
    logic [1:0]  status;
    logic [7:0]  be;
    logic [63:0] data;
  } host_cpl_t;

  // parser to engine
  typedef struct packed {
    logic              ce;          // IPv4 ECN field was CE (11)
    logic              is_ack;      // 0: RDMA READ request, 1: Acknowledge (ACK or NAK)
    logic [QP_W-1:0]   qp;
    logic [PSN_W-1:0]  psn;
    logic [63:0]       va;          // RETH
    logic [31:0]       rkey;
    logic [31:0]       dma_len;
    logic [7:0]        syndrome;    // AETH
    logic [23:0]       msn;
  } rx_event_t;

  // BTH opcodes, reliable connection
  localparam logic [7:0] OP_RDMA_READ_REQ    = 8'h0C;
  localparam logic [7:0] OP_READ_RESP_FIRST  = 8'h0D;
  localparam logic [7:0] OP_READ_RESP_MIDDLE = 8'h0E;
  localparam logic [7:0] OP_READ_RESP_LAST   = 8'h0F;
  localparam logic [7:0] OP_READ_RESP_ONLY   = 8'h10;
  localparam logic [7:0] OP_ACKNOWLEDGE      = 8'h11;
  localparam logic [7:0] OP_CNP              = 8'h81;

  // engine to packetizer
  // A descriptor with has_payload = 0 carries no payload and gives no done pulse: with opcode
  // OP_ACKNOWLEDGE it is a NAK, with OP_CNP a congestion notification packet, with
  // OP_READ_RESP_ONLY the response to a zero-length READ.
  // start is the host address [11:0] of the first payload byte; the packetizer reads the slot
  // through the reorder-buffer read port by host address bits [11:2].
  typedef struct packed {
    logic [QP_W-1:0]   qp;
    logic [7:0]        opcode;
    logic [PSN_W-1:0]  psn;
    logic [7:0]        syndrome;
    logic [23:0]       msn;
    logic              has_payload;
    logic [SLOT_W-1:0] slot;
    logic [11:0]       start;
    logic [12:0]       length;      // payload bytes, 0 to 4096
  } tx_desc_t;

  // engine trace event
  typedef struct packed {
    logic [3:0]        code;
    logic [QP_W-1:0]   qp;
    logic [13:0]       info;
  } trace_event_t;

  localparam logic [3:0] EV_REQ_ACCEPTED = 4'd1;
  localparam logic [3:0] EV_REQ_NAKED    = 4'd2;
  localparam logic [3:0] EV_FETCHED      = 4'd3;
  localparam logic [3:0] EV_SLOT_READY   = 4'd4;
  localparam logic [3:0] EV_RESP_SENT    = 4'd5;
  localparam logic [3:0] EV_ACK_RECEIVED = 4'd6;
  localparam logic [3:0] EV_NAK_RECEIVED = 4'd7;
  localparam logic [3:0] EV_TIMEOUT      = 4'd8;
  localparam logic [3:0] EV_REPLAY       = 4'd9;
  localparam logic [3:0] EV_LINK_CHANGE  = 4'd10;
  localparam logic [3:0] EV_QP_ERROR     = 4'd11;
  localparam logic [3:0] EV_DUPLICATE    = 4'd12;
  localparam logic [3:0] EV_ACK_DROPPED  = 4'd13;
  localparam logic [3:0] EV_MARKED       = 4'd14;
  localparam logic [3:0] EV_CNP_SENT     = 4'd15;

endpackage
