"""APB register map."""

ADDR_ID = 0x000
ADDR_CTRL = 0x004
ADDR_STATUS = 0x008
ADDR_FRAME = 0x00C
ADDR_CONFIG = 0x010
ADDR_TABLE = 0x400
TABLE_WORDS = 256

ID_VALUE = 0x5A445001

# CTRL fields
CTRL_COUNT_EN = 1 << 0
CTRL_LOAD = 1 << 1

# STATUS fields
STATUS_READY = 1 << 0
STATUS_COUNTING = 1 << 1
STATUS_LOAD_BUSY = 1 << 2
STATUS_OVERRUN = 1 << 3
STATUS_SLOT_SHIFT = 8
STATUS_SLOT_MASK = 0x7 << STATUS_SLOT_SHIFT
STATUS_RECORDS_SHIFT = 16
STATUS_RECORDS_MASK = 0xF << STATUS_RECORDS_SHIFT

FRAME_MASK = 0xFFFF

REGISTER_ADDRESSES = (ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_FRAME, ADDR_CONFIG)


def config_value(pixels_per_row):
    """Return the CONFIG register: PIXELS_PER_ROW in [3:0], rows in [7:4]."""
    return pixels_per_row | 4 << 4


def table_address(word_index):
    """Return the APB address of calibration table word word_index."""
    if not 0 <= word_index < TABLE_WORDS:
        raise ValueError(f"table word out of range: {word_index}")
    return ADDR_TABLE + 4 * word_index


def is_mapped(address):
    """Tell whether an APB address hits a register or the table, ignoring paddr[1:0]."""
    word_address = address & 0xFFC
    return word_address in REGISTER_ADDRESSES or ADDR_TABLE <= word_address < ADDR_TABLE + 4 * TABLE_WORDS
