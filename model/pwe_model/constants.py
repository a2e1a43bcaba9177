# Model constants

# sizes
NET_PORTS = 4
ATT_PORTS = 4
MAC_PORTS = 8
CONTEXTS = 512
SLOTS = 16
RESYNC_DEFAULT = 8  # bad run that resynchronizes a context whose resync threshold is 0
SLOT_BYTES = 1536
RELEASE_CREDITS = 16
MAX_FRAME_BYTES = 1600
MIN_FRAME_BYTES = 64
MIN_PAYLOAD_BYTES = 14
MIN_LENGTH_FIELD = 18
LABEL_BASE_MIN = 16
LABEL_BASE_MAX = (1 << 20) - 512
MAX_LABELS = 4
ENTROPY_INDICATOR = 7
LONGEST_HEADER_BYTES = 46
SEQUENCE_SPAN = 65535

# wire timing
BYTE_NS = 8
PREAMBLE_BYTES = 8
FCS_BYTES = 4
GAP_BYTES = 12
CORE_CYCLE_NS = 20
TICK_NS = 1000
CYCLES_PER_TICK = TICK_NS // CORE_CYCLE_NS

# The release timer steps 16 times per microsecond tick, at the first core
# cycle of each sixteenth, and is compared without wrapping (the RTL keeps
# every age below half its 21-bit span). A scanner sweeps its 128 contexts
# four at a time in 32 cycles.
TIMER_STEPS = 16
SWEEP_ROWS = 32
SWEEP_NS = SWEEP_ROWS * CORE_CYCLE_NS

# Bounds of the latencies the RTL may take, in ns. Every event time of the
# model is drawn inside these bounds. The nominal run takes the middle, and
# the corner runs of the ambiguity check take the ends and random points.
# The Budgets guide (Model bounds) derives each one from the RTL.
ALLOC_WIRE_MIN_NS = 60    # last header byte on the wire to its word in the classifier
ALLOC_WIRE_MAX_NS = 160
# Engine cycles that an allocation request or a commit can wait. An
# allocation waits for 4 read dones, 4 commits, 4 verdicts, the 3 other
# classifiers and one forced host access. Aged scanner requests and aged
# follow-ons rank above every one of them, and the bounds cover 4 of them.
AGED_EVENTS = 4
ALLOC_WAIT_CYCLES = 4 + 4 + 4 + 3 + 1 + AGED_EVENTS
COMMIT_WAIT_CYCLES = 4 + AGED_EVENTS

ALLOC_MIN_NS = 80         # header word in the classifier, or end of the previous drain, to
ALLOC_MAX_NS = (ALLOC_WAIT_CYCLES + 8) * CORE_CYCLE_NS   # the allocation decision
COMMIT_MIN_NS = 300       # last byte in, or end of the drain, to commit in the engine
COMMIT_MAX_NS = 1000      # 0.74 us of path, the wait and stages A to C, rounded up
READ_MIN_NS = 200         # release to the first row back, idle port
READ_MAX_NS = 1210
HOST_MIN_NS = 40          # last SPI bit of a write to its effect
HOST_MAX_NS = 440
CONFIG_MIN_NS = 100       # last SPI bit of a CTX_CONFIG or CTX_TIMERS write, or of the
CONFIG_MAX_NS = 400       # address of a CTX_STATUS read, to the engine's stage C
CLOCK_LOSS_MIN_NS = 1950  # receive clock stop to port reset
CLOCK_LOSS_MAX_NS = 2100
CLOCK_BACK_MIN_NS = 100090  # clock back to port release
CLOCK_BACK_MAX_NS = 100260
RESET_END_MIN_NS = 20     # PORT_RESET cleared to port accepting
RESET_END_MAX_NS = 60
CLOCK_STOP_MARGIN_NS = 100  # frame start kept this far from a clock stop or restart
CORE_RELEASE_MIN_NS = 40  # rst_n released to the core out of reset
CORE_RELEASE_MAX_NS = 100
CORE_RESET_MARGIN_NS = 500  # frames and host frames kept this far from a board reset release
ENCAP_END_MIN_NS = 60     # last byte into an attachment port, or its receive reset, to the
ENCAP_END_MAX_NS = 1000   # encapsulator's decision
GRANT_MIN_NS = 20         # frame ready, or network port free, to its admission decision
GRANT_MAX_NS = 340       # below the RTL's 580 (Budgets guide, Model bounds)
NET_START_MIN_NS = 100    # start threshold in the transmit FIFO to the preamble
NET_START_MAX_NS = 400

# Words of taken frames that an attachment port holds before the reader
# stops: the transmit FIFO of 1,024 words, less a little pipeline slack, up
# to that FIFO, 4 words in the registers behind it and a full row buffer of
# 64 rows.
TX_HOLD_MIN_WORDS = 1016
TX_HOLD_MAX_WORDS = 1024 + 64 * 3   # 4 words below the RTL (Budgets guide, Model bounds)

BOUNDS = {
    "alloc_wire": (ALLOC_WIRE_MIN_NS, ALLOC_WIRE_MAX_NS),
    "alloc": (ALLOC_MIN_NS, ALLOC_MAX_NS),
    "commit": (COMMIT_MIN_NS, COMMIT_MAX_NS),
    "read": (READ_MIN_NS, READ_MAX_NS),
    "host": (HOST_MIN_NS, HOST_MAX_NS),
    "config": (CONFIG_MIN_NS, CONFIG_MAX_NS),
    "clock_loss": (CLOCK_LOSS_MIN_NS, CLOCK_LOSS_MAX_NS),
    "clock_back": (CLOCK_BACK_MIN_NS, CLOCK_BACK_MAX_NS),
    "reset_end": (RESET_END_MIN_NS, RESET_END_MAX_NS),
    "core_release": (CORE_RELEASE_MIN_NS, CORE_RELEASE_MAX_NS),
    "hold": (TX_HOLD_MIN_WORDS, TX_HOLD_MAX_WORDS),
    "encap_end": (ENCAP_END_MIN_NS, ENCAP_END_MAX_NS),
    "grant": (GRANT_MIN_NS, GRANT_MAX_NS),
    "net_start": (NET_START_MIN_NS, NET_START_MAX_NS),
}

# classifier and engine rates
FIFO_READ_NS_PER_BYTE = 5                  # one 32-bit word per core cycle
RETRY_PERIOD_NS = 16 * CORE_CYCLE_NS + 2 * CORE_CYCLE_NS
HOLD_LIMIT_NS = 16000
ENGINE_STEP_NS = CORE_CYCLE_NS

# receive FIFO of a network port, 2,048 words, and its admission room
RX_FIFO_BYTES = 8192
RX_ADMIT_BYTES = 1600

# egress reader and transmit MAC
ROW_BYTES = 12
READ_BUFFER_ROWS = 64
TX_START_WORDS = 48

# return direction
RING_WORDS = 1024
RING_DESCRIPTOR_WORDS = 6   # ahead of every frame in the encapsulator ring
NET_TX_FIFO_WORDS = 1024
NET_TX_ROOM_SLACK_WORDS = 24
NET_SERVICE_LATENCY_NS = 2500
VLANS = 4096
RETURN_CLEAR_NS = 4096 * CORE_CYCLE_NS + 2000

# Ends of the table clears after reset, in case time. The clears run 512
# and 4,096 core cycles from the core reset release, which the testbench
# places 140 to 180 ns before case time 0.
CONTEXT_CLEAR_MIN_NS = CONTEXTS * CORE_CYCLE_NS - 300
CONTEXT_CLEAR_MAX_NS = CONTEXTS * CORE_CYCLE_NS
MAP_CLEAR_MIN_NS = VLANS * CORE_CYCLE_NS - 300
MAP_CLEAR_MAX_NS = VLANS * CORE_CYCLE_NS

# Ends of the same clears after a board reset, from the rise of rst_n. The
# core leaves reset CORE_RELEASE after it, and 300 ns is added either side.
BOARD_CONTEXT_CLEAR_MIN_NS = CORE_RELEASE_MIN_NS + CONTEXTS * CORE_CYCLE_NS - 300
BOARD_CONTEXT_CLEAR_MAX_NS = CORE_RELEASE_MAX_NS + CONTEXTS * CORE_CYCLE_NS + 300
BOARD_MAP_CLEAR_MIN_NS = CORE_RELEASE_MIN_NS + VLANS * CORE_CYCLE_NS - 300
BOARD_MAP_CLEAR_MAX_NS = CORE_RELEASE_MAX_NS + VLANS * CORE_CYCLE_NS + 300

ETHERTYPE_IPV4 = 0x0800

# host SPI at 10 MHz
SPI_BIT_NS = 100
SPI_GAP_NS = 400
SPI_WRITE_BITS = 64
SPI_READ_BITS = 72
SPI_READ_REQUEST_BITS = 32
SPI_READ_SAMPLE_BITS = 40

# register map
REG_ID = 0x000000
REG_VERSION = 0x000004
REG_TIME = 0x000008
REG_IRQ_STATUS = 0x000010
REG_IRQ_ENABLE = 0x000014
REG_LABEL_BASE = 0x000020
REG_RETURN_LABELS = 0x000024
REG_TUNNEL_LABEL = 0x000030
REG_PORT_RESET = 0x000040
REG_PORT_STATUS = 0x000044
REG_ENGINE_STATUS = 0x000048
REG_PORT_PAUSE = 0x00004C
REG_MDIO_COMMAND = 0x000050
REG_MDIO_READ_DATA = 0x000054
REG_PHY_RESET = 0x000058
REG_TABLE_STATUS = 0x00005C
# bring-up registers, from the generated register map
from .registers import (REG_MEM_CONTROL, REG_MEM_STATUS, REG_OCCUPIED_SLOTS,  # noqa: E402,F401
                        REG_MEM_TEST_CONTROL, REG_MEM_TEST_FIRST, REG_MEM_TEST_LAST,
                        REG_MEM_TEST_SEED, REG_SRAM_PHASE, REG_RX_DELAY, REG_MEM_TEST_STATUS)
from .registers import REG_MEM_TEST_RESULTS_END  # noqa: E402,F401
REG_PORT_MAC = 0x000100
REG_NEXT_HOP = 0x000108
REG_MAC_COUNTERS = 0x001000
REG_CLASS_COUNTERS = 0x002000
REG_CONTEXT = 0x010000
REG_CONTEXT_COUNTERS = 0x020000
REG_ENCAP_COUNTERS = 0x003000
REG_RETURN = 0x030000
REG_VLAN_MAP = 0x040000

ID_VALUE = 0x50574531
VERSION_VALUE = 2
CTX_CONFIG_MASK = 0xFF37
CTX_RETURN_MASK = 0x0F3FFFFF
NEXT_HOP_HIGH_MASK = 0x8FFFFFFF
RETURN_LABELS_MASK = 0x7FF
RETURN_LABELS_RESET = 0xFF
VLAN_MAP_MASK = 0x81FF
TABLE_CONTEXT_REFUSED = 0x100
TABLE_MAP_REFUSED = 0x200

# MAC counters
MAC_RX_GOOD = 0
MAC_RX_BYTES = 1
MAC_RX_BAD_FCS = 2
MAC_RX_FORMAT = 3
MAC_RX_FIFO_DROP = 4
MAC_RX_RESET_ABORT = 5
MAC_TX_FRAMES = 6
MAC_TX_BYTES = 7
MAC_TX_BAD = 8
MAC_TX_RESET_DISCARD = 9
MAC_RX_RESET_DISCARD = 10
MAC_RX_PREAMBLE = 11
MAC_COUNTERS = 12
MAC_RX_COUNTERS = (0, 1, 2, 3, 4, 5, 10, 11)
MAC_TX_COUNTERS = (6, 7, 8, 9)

# classifier counters
CLS_SEEN = 0
CLS_ACCEPTED = 1
CLS_DESTINATION = 2
CLS_ETHERTYPE = 3
CLS_RESERVED = 4
CLS_UNKNOWN = 5
CLS_STACK = 6
CLS_CONTROL_WORD = 7
CLS_SHORT = 8
CLS_LONG = 9
CLS_DISABLED = 10
CLS_ENGINE_DROP = 11
CLS_RX_ERROR = 12
CLS_RETRIED = 13
CLS_PAIR = 14
CLS_MAINTENANCE = 15
CLS_COUNTERS = 16

# encapsulator counters
ENC_SEEN = 0
ENC_SENT = 1
ENC_MAC_ERROR = 2
ENC_LONG = 3
ENC_NO_MAP = 4
ENC_DISABLED = 5
ENC_REFUSED = 6
ENC_COUNTERS = 7

# context counters
CTX_ACCEPTED = 0
CTX_RELEASED = 1
CTX_DUPLICATE = 2
CTX_LATE = 3
CTX_OUT_OF_WINDOW = 4
CTX_SEQUENCE_ERROR = 5
CTX_SKIPPED = 6
CTX_RESYNC = 7
CTX_COUNTERS = 8

# slot states
EMPTY = 0
FILLING = 1
PRESENT = 2
READING = 3

# trace capture registers
REG_TRACE_COMMAND = 0x000300
REG_TRACE_STATUS = 0x000304
REG_TRACE_TRIGGER = 0x000308
REG_TRACE_PRE = 0x00030C
REG_TRACE_POST = 0x000310
REG_TRACE_MASK = 0x000314
REG_TRACE_POSITION = 0x000318
REG_TRACE_WRITTEN = 0x00031C
REG_TRACE_LOST = 0x000320
REG_TRACE_DROPPED = 0x000324
REG_TRACE_END = 0x000340
TRACE_RECORDS = 8192
TRACE_TRIGGER_RESET = 0x00030000
TRACE_PRE_RESET = 4095
TRACE_POST_RESET = 4096
TRACE_MASK_RESET = 0x0000FFFE
TRACE_STAMP_SPAN = 50 * (1 << 20)
# A record of an event this soon after the one that stops a capture may
# still be on its way through the queue, so whether it is dropped or never
# taken depends on exact latencies.
TRACE_STOP_DRAIN_NS = 1000

# trace record kinds
TRACE_ALLOCATION = 1
TRACE_VERDICT = 2
TRACE_COMMIT = 3
TRACE_ABORT = 4
TRACE_RELEASE = 5
TRACE_SKIP = 6
TRACE_READ_DONE = 7
TRACE_HOST_WRITE = 8
TRACE_HOST_TRIGGER = 9
TRACE_NET_RX_END = 10
TRACE_ATT_RX_END = 11
TRACE_NET_TX_SENT = 12
TRACE_ATT_TX_SENT = 13

# capture states
TRACE_IDLE = 0
TRACE_ARMED = 1
TRACE_TRIGGERED = 2
TRACE_STOPPED = 3

# bridge commands and response header
USB_READ = 0x52
USB_STATUS = 0x53
USB_ARM = 0x41
USB_DISARM = 0x44
USB_TRIGGER = 0x54
USB_REWIND = 0x5A
USB_RESPONSE_MARK = 0xA5
USB_HEADER_BYTES = 9
USB_RECORD_BYTES = 9

# Bytes into the bridge to their command taking effect in the core. The
# bridge reads a byte every two 60 MHz cycles, and the command crosses to
# the core through a synchronized toggle. The least value is negative
# because a record reaches the buffer 3 to 19 core cycles after its event,
# so a status or read command can leave out records of events that came
# shortly before its own bytes.
USB_COMMAND_MIN_NS = -400
USB_COMMAND_MAX_NS = 1500
