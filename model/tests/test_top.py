import numpy as np

from model import draw
from model.config import CONFIG, MALFORMED, PIXEL, SOF, FrameConfig, config_tdata, irq_write
from model.records import Segment
from model.stimulus import config_beats, frame_beats, setup_beats
from model.top import run

SMALL = FrameConfig(owned=16, width=96, height=16, tag=0x5A)


def image_with_line():
    image = draw.canvas(16, 96, level=90, seed=4, amplitude=1)
    draw.band(image, 20, 8, 40, 8, 60, thickness=4)
    return draw.clip8(image)


def segments(block):
    return [(Segment.decode(word), last) for word, last in block.output]


def test_clean_frame_and_status():
    block = run(setup_beats(SMALL) + frame_beats(image_with_line(), SMALL))
    out = segments(block)
    assert out, "the line gives records"
    assert [last for _, last in out] == [0] * (len(out) - 1) + [1]
    assert all(s.tag == 0x5A and not s.short and not s.empty for s, _ in out)
    assert block.status == 0x5A << 8
    assert block.irq == 1


def test_empty_frame_sends_one_end_record():
    image = draw.clip8(draw.canvas(16, 96, level=90, seed=4, amplitude=1))
    block = run(setup_beats(SMALL) + frame_beats(image, SMALL))
    assert segments(block) == [(Segment(tag=0x5A, empty=True), 1)]


def test_shadow_registers_copied_at_sof():
    image = image_with_line()
    beats = frame_beats(image, SMALL)
    # a configuration beat in the middle of the frame changes the next frame only
    middle = config_beats([(0x06, 96 | 0x77 << 16), (0x04, 1000)])
    stream = setup_beats(SMALL) + beats[:40] + middle + beats[40:] + frame_beats(image, SMALL)
    out = segments(run(stream))
    first = [s for s, _ in out if s.tag == 0x5A]
    second = [s for s, _ in out if s.tag == 0x77]
    assert first and not first[-1].empty
    # LMIN = 1000 drops every segment of the second frame
    assert second == [Segment(tag=0x77, empty=True)]


def test_malformed_beats_are_dropped_and_counted():
    image = image_with_line()
    clean = run(setup_beats(SMALL) + frame_beats(image, SMALL))
    beats = frame_beats(image, SMALL)
    per_row = SMALL.beats_per_row
    # pix_tlast missing at the end of row 1, and set in the middle of row 2
    tdata, tuser, _ = beats[2 * per_row - 1]
    beats[2 * per_row - 1] = (tdata, tuser, 0)
    tdata, tuser, _ = beats[2 * per_row + 3]
    beats[2 * per_row + 3] = (tdata, tuser, 1)
    beats.insert(20, (0xABC, MALFORMED, 1))
    stream = setup_beats(SMALL) + [(1, PIXEL, 0)] + beats + [(2, PIXEL, 1)]
    block = run(stream)
    assert block.output == clean.output
    assert block.status >> 28 == 5
    assert block.irq == 3


def test_short_frame():
    image = image_with_line()
    beats = frame_beats(image, SMALL)
    # 13 complete rows and half a row, then the next SOF
    per_row = SMALL.beats_per_row
    stream = setup_beats(SMALL) + beats[:13 * per_row + 4] + frame_beats(image, SMALL)
    block = run(stream)
    first = block.frames[0]
    assert first.short and first.complete_rows == 13
    # rows 0 to 8 are tracked; the band at row 8 closes in the last row
    last_records = [Segment.decode(w) for w, l in block.output][:len(first.output)]
    assert last_records[-1].short and not any(s.short for s in last_records[:-1])
    assert block.status >> 28 == 1


def test_frame_without_rows():
    stream = setup_beats(SMALL) + [(0, SOF, 0), (0, PIXEL, 0)] + frame_beats(image_with_line(), SMALL)
    block = run(stream)
    assert segments(block)[0] == (Segment(tag=0x5A, empty=True, short=True), 1)


def test_interrupt_register_acts_at_once():
    image = image_with_line()
    stream = setup_beats(SMALL) + frame_beats(image, SMALL)
    stream += [(0, MALFORMED, 0)] * 20
    stream += config_beats([irq_write(enable=1, clear=2)])
    stream += [(0, MALFORMED, 0)]
    block = run(stream)
    # the counter saturates at 15; after the clear, errors no longer raise vc_irq[1]
    assert block.status >> 28 == 15
    assert block.irq == 1
    block = run(stream + config_beats([irq_write(enable=3, clear=1, count_clear=1)]))
    assert block.status >> 16 == 0 and block.irq == 0


def test_busy_while_a_frame_is_open():
    block = run(setup_beats(SMALL) + frame_beats(image_with_line(), SMALL)[:50])
    assert block.busy and block.status & 1
    assert block.output == []


def test_config_beat_writes_in_order():
    tdata = config_tdata([(0x06, 96 | 1 << 16), (0x00, 0), (0x06, 96 | 2 << 16), (0x09, 5)])
    block = run([(tdata, CONFIG, 0)])
    assert block.shadow.tag == 2
