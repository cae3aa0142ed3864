from dataclasses import dataclass, replace

STRIPES = 6
PIXELS_PER_CLOCK = 2
APRON = 4
ENTRIES = 256
COUNT_MAX = 16383

# tuser kinds
PIXEL = 0
SOF = 1
CONFIG = 2
MALFORMED = 3

# register addresses
REG_THRESH = 0x01
REG_FLOOR = 0x02
REG_CLOSE = 0x03
REG_LENGTH = 0x04
REG_GEOMETRY = 0x05
REG_FRAME = 0x06
REG_IRQ = 0x07


@dataclass(frozen=True)
class FrameConfig:
    low: int = 40
    high: int = 100
    floor: int = 16
    tolerance: int = 1
    tau: int = 26
    nmin: int = 8
    lmin: int = 10
    height: int = 2160
    owned: int = 640
    width: int = 3840
    tag: int = 0

    @property
    def columns(self):
        return self.owned + 2 * APRON

    @property
    def beats_per_row(self):
        return self.columns // PIXELS_PER_CLOCK

    def with_write(self, address, data):
        if address == REG_THRESH:
            return replace(self, low=data & 0x7FF, high=(data >> 16) & 0x7FF)
        if address == REG_FLOOR:
            return replace(self, floor=data & 0x7FF, tolerance=(data >> 16) & 0x7)
        if address == REG_CLOSE:
            return replace(self, tau=data & 0xFF, nmin=(data >> 8) & 0x3FFF)
        if address == REG_LENGTH:
            return replace(self, lmin=data & 0x3FF)
        if address == REG_GEOMETRY:
            return replace(self, height=data & 0x1FFF, owned=(data >> 16) & 0x3FF)
        if address == REG_FRAME:
            return replace(self, width=data & 0x1FFF, tag=(data >> 16) & 0xFF)
        return self


def register_writes(config):
    """Register writes that load every frame register of config."""
    return [
        (REG_THRESH, config.low | config.high << 16),
        (REG_FLOOR, config.floor | config.tolerance << 16),
        (REG_CLOSE, config.tau | config.nmin << 8),
        (REG_LENGTH, config.lmin),
        (REG_GEOMETRY, config.height | config.owned << 16),
        (REG_FRAME, config.width | config.tag << 16),
    ]


def irq_write(enable=3, clear=0, count_clear=0):
    return (REG_IRQ, enable | clear << 8 | count_clear << 16)


def config_tdata(writes):
    """Pack up to four (address, data) writes into one configuration beat."""
    assert len(writes) <= 4
    tdata = 0
    for i, (address, data) in enumerate(writes):
        tdata |= ((address & 0xFF) << 32 | (data & 0xFFFFFFFF)) << (40 * i)
    return tdata


def config_writes(tdata):
    return [((tdata >> (40 * i + 32)) & 0xFF, (tdata >> (40 * i)) & 0xFFFFFFFF) for i in range(4)]
