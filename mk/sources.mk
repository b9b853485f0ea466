# source sets

DEFS_DIR       := rtl/include
TILE_SRC       := $(sort $(wildcard rtl/tile/*.v))
WRAP_MODEL_SRC := $(sort $(wildcard rtl/wrap/model/*.v))
WRAP_ECP5_SRC  := $(sort $(wildcard rtl/wrap/ecp5/*.v))
COMMON_SRC     := $(sort $(wildcard rtl/common/*.v))
IO_MODEL_SRC   := $(sort $(wildcard rtl/io/model/*.v))
IO_ECP5_SRC    := $(sort $(wildcard rtl/io/ecp5/*.v))
PROTO_SRC      := $(sort $(wildcard rtl/proto/*/*.v))
PROTO_MODEL_SRC := $(sort $(wildcard rtl/proto/*/model/*.v))
PROTO_ECP5_SRC  := $(sort $(wildcard rtl/proto/*/ecp5/*.v))
TOP_SRC        := $(sort $(wildcard rtl/top/*.v))

# everything but the pads and PLLs, with behavioural models
CORE_SIM_SRC   := $(COMMON_SRC) $(TILE_SRC) $(WRAP_MODEL_SRC) $(IO_MODEL_SRC) $(PROTO_SRC) \
                  $(PROTO_MODEL_SRC)

# the image
IMAGE_SRC      := $(COMMON_SRC) $(TILE_SRC) $(WRAP_ECP5_SRC) $(IO_ECP5_SRC) $(PROTO_SRC) \
                  $(PROTO_ECP5_SRC) $(TOP_SRC)

YOSYS_CELLS    := $(shell yosys-config --datdir 2>/dev/null)/ecp5/cells_bb.v
