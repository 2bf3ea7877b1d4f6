package parser_pkg;

  // sizes
  localparam int PORTS          = 8;
  localparam int ENGINES        = 4;
  localparam int CONTEXTS       = 2;
  localparam int SEQ_BITS       = 6;
  localparam int IN_FLIGHT      = 64;
  localparam int WINDOW_BYTES   = 256;
  localparam int WINDOW_WORDS   = 32;
  localparam int WINDOW_SLOTS   = 48;
  localparam int READ_LATENCY   = 4;
  localparam int SLOT_BITS      = 6;
  localparam int HOLD_BYTES     = 60;
  localparam int MIN_FRAME      = 64;
  localparam int MAX_FRAME      = 2000;
  localparam int BUFFER_BYTES   = 8192;
  localparam int ADMIT_BYTES    = 2000;

  typedef logic [SEQ_BITS-1:0]  seq_t;
  typedef logic [2:0]           port_t;
  typedef logic [SLOT_BITS-1:0] slot_t;
  typedef logic [15:0]          cycle_t;
  typedef logic [31:0]          stamp_t;

  // classes
  typedef enum logic [2:0] {
    CLASS_L2         = 3'd0,
    CLASS_ARP        = 3'd1,
    CLASS_IPV4       = 3'd2,
    CLASS_IPV6       = 3'd3,
    CLASS_PTP        = 3'd4,
    CLASS_DEEP       = 3'd5,
    CLASS_ERROR      = 3'd6,
    CLASS_L2_CONTROL = 3'd7
  } frame_class_t;

  // layer kinds
  typedef enum logic [3:0] {
    LAYER_NONE   = 4'd0,
    LAYER_IPV4   = 4'd1,
    LAYER_IPV6   = 4'd2,
    LAYER_ARP    = 4'd3,
    LAYER_PTP    = 4'd4,
    LAYER_MPLS   = 4'd5,
    LAYER_TCP    = 4'd6,
    LAYER_UDP    = 4'd7,
    LAYER_ICMP   = 4'd8,
    LAYER_ICMPV6 = 4'd9,
    LAYER_GRE    = 4'd10,
    LAYER_VXLAN  = 4'd11,
    LAYER_OTHER  = 4'd12,
    LAYER_ETHER  = 4'd13
  } layer_kind_t;

  typedef enum logic [2:0] {
    TUNNEL_NONE   = 3'd0,
    TUNNEL_MPLS   = 3'd1,
    TUNNEL_GRE    = 3'd2,
    TUNNEL_IPIP   = 3'd3,
    TUNNEL_VXLAN  = 3'd4,
    TUNNEL_GENEVE = 3'd5
  } tunnel_t;

  typedef struct packed {
    layer_kind_t kind;
    logic [7:0]  offset;
  } layer_t;

  // result flags
  localparam int FLAG_PTP_EVENT        = 0;
  localparam int FLAG_TRUNCATED        = 1;
  localparam int FLAG_ECC_FIXED        = 2;
  localparam int FLAG_ECC_FATAL        = 3;
  localparam int FLAG_ABORT            = 4;
  localparam int FLAG_IPV6_EXT         = 5;
  localparam int FLAG_FRAGMENT         = 6;
  localparam int FLAG_CRITICAL_OPTIONS = 7;

  typedef struct packed {
    frame_class_t cls;
    logic [7:0]   flags;
    cycle_t       header_cycle;
    logic [7:0]   header_last;
    logic [1:0]   vlan_count;
    tunnel_t      tunnel;
    layer_t       outer_l3;
    layer_t       outer_l4;
    layer_t       inner_l3;
    layer_t       inner_l4;
  } parse_t;

  typedef struct packed {
    port_t  port;
    seq_t   seq;
    parse_t parse;
  } parse_result_t;

  typedef struct packed {
    port_t        port;
    seq_t         seq;
    logic [15:0]  frame_number;
    stamp_t       stamp;
    parse_t       parse;
  } result_t;

  // end status and end record
  typedef struct packed {
    logic [10:0] length;
    logic        fcs_error;
    logic        rx_error;
    logic        giant;
    logic        abort;
  } end_status_t;

  typedef struct packed {
    port_t       port;
    seq_t        seq;
    end_status_t status;
  } end_record_t;

  typedef struct packed {
    seq_t   seq;
    stamp_t stamp;
  } alloc_t;

  // bridge word, frame buffer to lane
  typedef struct packed {
    logic        sof;
    logic        eof;
    logic [2:0]  count;
    logic [31:0] data;
    stamp_t      stamp;
    end_status_t status;
  } bridge_word_t;

  // header fifo word, lane to fifo
  typedef struct packed {
    logic        first;
    seq_t        seq;
    logic [63:0] data;
    cycle_t      cycle_high;
    cycle_t      cycle_low;
  } window_word_t;

  typedef struct packed {
    logic [8:0] length;
    logic       abort;
  } window_status_t;

  // engine read port
  typedef struct packed {
    port_t      port;
    slot_t      slot;
    logic [4:0] word;
  } window_read_t;

  typedef enum logic [1:0] {
    READ_WAIT  = 2'd0,
    READ_DATA  = 2'd1,
    READ_END   = 2'd2,
    READ_ABORT = 2'd3
  } read_state_t;

  typedef struct packed {
    read_state_t state;
    logic [63:0] data;
    cycle_t      cycle_high;
    cycle_t      cycle_low;
    logic [8:0]  length;
    logic        closed;
    logic        aborted;
    logic        ecc_fixed;
    logic        ecc_fatal;
  } window_response_t;

  typedef struct packed {
    port_t  port;
    slot_t  slot;
    seq_t   seq;
    cycle_t open_cycle;
  } window_ticket_t;

  typedef struct packed {
    port_t port;
    slot_t slot;
  } window_release_t;

  // trace record
  typedef struct packed {
    stamp_t      stamp;
    port_t       port;
    logic [2:0]  cls;
    logic [10:0] length;
    logic [6:0]  latency;
    logic [7:0]  flags;
  } trace_record_t;

  localparam int TRACE_FCS_ERROR = 0;
  localparam int TRACE_RX_ERROR  = 1;
  localparam int TRACE_GIANT     = 2;
  localparam int TRACE_ABORT     = 3;
  localparam int TRACE_PTP_EVENT = 4;
  localparam int TRACE_TRUNCATED = 5;
  localparam int TRACE_ECC_ERROR = 6;
  localparam int TRACE_TRIGGER   = 7;

  localparam int TRACE_INDEX_BITS = 22;
  localparam int TRACE_FIFO_DEPTH = 512;

  typedef logic [TRACE_INDEX_BITS-1:0] trace_index_t;

  typedef struct packed {
    trace_index_t  index;
    trace_record_t record;
  } trace_entry_t;

  // register bus
  typedef enum logic [1:0] {
    STATUS_OK          = 2'd0,
    STATUS_BUSY        = 2'd1,
    STATUS_BAD_ADDRESS = 2'd2,
    STATUS_BAD_OPCODE  = 2'd3
  } host_status_t;

  typedef struct packed {
    logic        write;
    logic [15:0] address;
    logic [31:0] data;
  } reg_request_t;

  typedef struct packed {
    host_status_t status;
    logic [31:0]  data;
  } reg_response_t;

  // mac events, one pulse each in the core domain
  typedef struct packed {
    logic frame_ok;
    logic fcs_error;
    logic rx_error;
    logic giant;
    logic abort;
    logic admission_drop;
    logic pause_sent;
    logic zero_pause_sent;
    logic lost_start;
    logic disabled_drop;
  } mac_events_t;

  // domain reset request bits
  localparam int RESET_RX_BASE = 0;
  localparam int RESET_CORE    = 8;
  localparam int RESET_TX      = 9;
  localparam int RESET_FAST    = 10;
  localparam int RESET_USB     = 11;
  localparam int RESET_DOMAINS = 12;

endpackage
