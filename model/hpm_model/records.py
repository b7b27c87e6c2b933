from dataclasses import dataclass

from .constants import PAGE_MASK


@dataclass(frozen=True)
class Record:
    page: int
    line: int = 0
    write: bool = False
    valid: bool = True

    def pack(self):
        return (int(self.valid) << 47) | (int(self.write) << 46) | ((self.line & 0x3F) << 40) | (self.page & PAGE_MASK)

    @classmethod
    def unpack(cls, value):
        return cls(page=value & PAGE_MASK, line=(value >> 40) & 0x3F, write=bool((value >> 46) & 1),
                   valid=bool((value >> 47) & 1))


def pack_link(lane_a, lane_b):
    return (lane_b.pack() << 48) | lane_a.pack()


def unpack_link(value):
    return Record.unpack(value & ((1 << 48) - 1)), Record.unpack(value >> 48)


def far_address(page, line):
    return ((page & PAGE_MASK) << 12) | ((line & 0x3F) << 6)


def near_address(frame, line):
    return far_address(frame, line)


def split_address(address):
    return (address >> 12) & PAGE_MASK, (address >> 6) & 0x3F
