from . import constants
from .sketch import report_time

# top, cycle 0 is the first cycle with rst_n high at the pin
FIRST_RECORD_CYCLE = 3
RECORD_TO_SLICE = 1
RECORD_TO_SNOOP = 2
FIRST_STROBE_OFFSET = 3
EPOCH_WRITE_TO_FIRST_STROBE = 6
REGISTER_ACK_DELAY = 12
REGISTER_ACT_DELAY = 5
RESET_STROBE = 3


def epoch_length(value):
    return max(constants.EPOCH_LEN_MIN, value & 0xFFFFFFFF)


def strobe_cycles(until, length=constants.EPOCH_LEN_RESET, restart=None):
    """Cycles of the epoch strobe at the slices' cfg_epoch pins, below `until`.

    Without restart the strobes follow reset; restart is the cycle R in
    which an EPOCH_LEN write is first at the register pins.
    """
    length = epoch_length(length)
    first = FIRST_STROBE_OFFSET + length if restart is None else restart + EPOCH_WRITE_TO_FIRST_STROBE + length
    return list(range(first, until, length))


def counter_includes(event_cycle, request_cycle):
    """True when a register read first at the pins in request_cycle sees an event of event_cycle."""
    return request_cycle + REGISTER_ACT_DELAY >= event_cycle + 2


def governing_strobe(record_cycle, strobes, reset_strobe=RESET_STROBE):
    """Strobe cycle whose epoch counts a record at the top's pins that issues without waiting.

    The end of the slices' reset acts as a strobe in cycle reset_strobe.
    A record at the pins in cycle t reaches the slice pins in t + 1 and
    counts after the halving of a strobe s when t + 1 >= s.
    """
    slice_cycle = record_cycle + RECORD_TO_SLICE
    return max([reset_strobe] + [strobe for strobe in strobes if strobe <= slice_cycle])


def epoch_index(record_cycle, strobes, reset_strobe=RESET_STROBE):
    strobe = governing_strobe(record_cycle, strobes, reset_strobe)
    return sum(1 for other in strobes if reset_strobe < other <= strobe)


def record_time(record_cycle, strobes, shift=0, reset_strobe=RESET_STROBE):
    """Report time of a record at the top's pins that issues without waiting."""
    strobe = governing_strobe(record_cycle, strobes, reset_strobe)
    return report_time(record_cycle + RECORD_TO_SLICE - strobe, shift)


# copy engine, cycle 0 as above
COPY_RESET_END = 3
CREDIT_FIRST = 5
CREDIT_COUNT = constants.RETURN_CREDITS


def first_read_cycle(drain_cycles=constants.DRAIN_CYCLES_RESET):
    """Earliest cycle of the first far read after reset."""
    return COPY_RESET_END + 3 + drain_cycles


def credit_cycles():
    return list(range(CREDIT_FIRST, CREDIT_FIRST + CREDIT_COUNT))
