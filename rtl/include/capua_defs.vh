// capua-vq shared constants

`ifndef CAPUA_DEFS_VH
`define CAPUA_DEFS_VH

// memory port
`define MEM_AW        64
`define MEM_DW        128
`define MEM_LW        9
`define MEM_TW        8

// requester ids, top nibble of a tag
`define RID_WALK0     4'd0
`define RID_MOVER0    4'd4
`define RID_CPL0      4'd8
`define RID_RING0     4'd12

// emulated host memory
`define HOST_MEM_BITS 26

// lanes and queues
`define NUM_LANES     4
`define NUM_QUEUES    1024
`define QW            10
`define NUM_WALKS     16
`define CHAIN_LIMIT   64
`define HDR_BYTES     12
`define MAX_FRAME     1518
`define TX_CHAIN_MAX  (`HDR_BYTES + `MAX_FRAME)

// queue states
`define QS_DISABLED   3'd0
`define QS_ENABLED    3'd1
`define QS_STOPPING   3'd2
`define QS_ERROR      3'd3

// context field map, bit positions in the 256-bit entry
`define CTX_DESC_LO      0
`define CTX_DESC_HI      43
`define CTX_VEC_LO       44
`define CTX_VEC_HI       54
`define CTX_SIZE_LO      55
`define CTX_SIZE_HI      58
`define CTX_LANE_LO      59
`define CTX_LANE_HI      60
`define CTX_F_EVIDX      61
`define CTX_F_INDIRECT   62
`define CTX_AVAIL_LO     64
`define CTX_AVAIL_HI     110
`define CTX_LAST_LO      111
`define CTX_LAST_HI      126
`define CTX_USED_LO      128
`define CTX_USED_HI      173
`define CTX_UIDX_LO      174
`define CTX_UIDX_HI      189
`define CTX_SHADOW_LO    192
`define CTX_SHADOW_HI    207
`define CTX_SIGNAL_LO    208
`define CTX_SIGNAL_HI    223
`define CTX_STATE_LO     224
`define CTX_STATE_HI     226
`define CTX_MOD_LO       227
`define CTX_MOD_HI       255

// context operations
`define QOP_READ         4'd0
`define QOP_WRITE_WORD   4'd1
`define QOP_SET_LAST     4'd2
`define QOP_SET_SHADOW   4'd3
`define QOP_SET_USED     4'd4
`define QOP_SET_STATE    4'd5

// walk error codes
`define WERR_NONE        4'd0
`define WERR_CHAIN_LONG  4'd1
`define WERR_NEXT_RANGE  4'd2
`define WERR_MEM         4'd3
`define WERR_NESTED      4'd4
`define WERR_IND_NEXT    4'd5
`define WERR_IND_LEN     4'd6
`define WERR_TX_BYTES    4'd7
`define WERR_HEAD_RANGE  4'd8
`define WERR_ECC         4'd9
`define WERR_QSTATE      4'd10
`define WERR_IND_FEAT    4'd11
`define WERR_ADDR        4'd12

// trace event types
`define EV_DOORBELL      6'd1
`define EV_AVAIL_IDX     6'd2
`define EV_WALK_START    6'd3
`define EV_DESC          6'd4
`define EV_WALK_END      6'd5
`define EV_WALK_ERROR    6'd6
`define EV_MOVE_START    6'd7
`define EV_MOVE_DONE     6'd8
`define EV_USED_ENTRY    6'd9
`define EV_USED_IDX      6'd10
`define EV_IRQ_SENT      6'd11
`define EV_IRQ_SUPPR     6'd12
`define EV_AVAIL_EVENT   6'd13
`define EV_ROLLBACK      6'd14
`define EV_QSTATE        6'd15
`define EV_MOVE_DROP     6'd16
`define EV_LOST          6'd63

// register windows, rb_addr[15:12]
`define RB_TILE          4'h0
`define RB_HME0          4'h1
`define RB_HME1          4'h2
`define RB_ETH0          4'h3
`define RB_ETH1          4'h4
`define RB_BRIDGE        4'h5
`define RB_AGENT         4'h6
`define RB_TRACE         4'h7

`endif
