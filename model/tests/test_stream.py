import numpy as np

from lohr_ddp.align import align_echo, pack_sample, rotate, unpack_sample
from lohr_ddp.core import GAP_CYCLES, Processor, window_beats
from lohr_ddp.output import window_crc
from lohr_ddp.ring import ACCEPTED, DUPLICATE
from lohr_ddp.stream import CORE_RESET, RING_TEST, TLAST, TUSER, Beat, Header, pack_header, unpack_header
from lohr_ddp.window import HAMMING


def sample(tag, index):
    return pack_sample((tag * 37 + index * 101) % 4001 - 2000, (tag * 53 - index * 29) % 3001 - 1500)


def echo_beats(tag, offset=0, count=None, idle=0, last=True, flags=0, delay=0, phase=0):
    count = offset + 128 if count is None else count
    header = pack_header(Header(tag % 1024, offset, delay, phase))
    beats = [Beat(idle, TUSER | flags | (TLAST if count == 0 else 0), header)]
    size = (count + 1) // 2
    for j in range(size):
        end = TLAST if last and j == size - 1 else 0
        beats.append(Beat(0, end, sample(tag, 2 * j) | sample(tag, 2 * j + 1) << 32))
    return beats


def run(beats, **options):
    return Processor(**options).run(beats)


def test_header_fields_round_trip():
    header = Header(1023, 4095, 0xABCDEF, 0xFEDC)
    word = pack_header(header) | 3 << 62
    assert unpack_header(word) == header


def test_kept_samples_start_at_offset():
    result = run(echo_beats(5, offset=7, count=7 + 128 + 9))
    echo = result.decisions[0].echo
    assert echo.samples == [sample(5, n) for n in range(7, 135)]
    assert echo.complete


def test_truncated_by_tlast_and_by_header():
    beats = echo_beats(1) + echo_beats(2, count=100) + echo_beats(3, count=120, last=False) + echo_beats(4)
    result = run(beats)
    assert result.counters['truncated'] == 2
    assert result.counters['accepted'] == 4
    echo = result.decisions[2].echo
    assert len(echo.samples) == 120 and not echo.complete


def test_header_with_tlast_is_truncated():
    result = run(echo_beats(1) + echo_beats(2, count=0))
    assert result.counters['truncated'] == 1


def test_beat_outside_window_is_dropped():
    stray = Beat(0, 0, sample(9, 0) | sample(9, 1) << 32)
    result = run(echo_beats(1) + [stray, stray] + echo_beats(2))
    assert [len(d.echo.samples) for d in result.decisions] == [128, 128]


def test_dropped_echo_is_not_kept():
    result = run(echo_beats(1) + echo_beats(1) + echo_beats(2))
    assert [d.outcome for d in result.decisions] == [ACCEPTED, DUPLICATE, ACCEPTED]
    assert result.decisions[1].echo.samples == []


def test_decision_cycle_and_sample_rate():
    result = run(echo_beats(1, count=0) + echo_beats(2, count=0))
    assert result.decisions[1].time - result.decisions[0].time == 2
    result = run(echo_beats(1) + echo_beats(2))
    assert result.decisions[1].time - result.decisions[0].time == 130


def test_alignment_uses_kept_index():
    delay = 0x123456
    phase = 0x9ABC
    result = run(echo_beats(3, offset=5, delay=delay, phase=phase))
    echo = result.decisions[0].echo
    aligned = align_echo(echo.samples, delay, phase)
    for n in (0, 1, 77, 127):
        p = (((n * delay) % (1 << 24) + phase * 256) % (1 << 24)) >> 14
        assert aligned[n] == rotate(*unpack_sample(sample(3, n + 5)), p)


def test_one_window_end_to_end():
    beats = []
    for tag in range(1000, 1064):
        beats += echo_beats(tag, offset=tag % 3, idle=300, delay=tag * 4099 % (1 << 24), phase=tag * 77 % (1 << 16))
    result = run(beats)
    assert [w.last_tag for w in result.delivered] == [1063 % 1024]
    window = result.delivered[0]
    out = window_beats(window)
    assert len(out) == 4096
    assert out[0].tuser == 0x80 and out[1].tuser == 0 and out[32].tuser == 1
    assert out[-1].tlast and out[-1].tuser == 127 and not any(beat.tlast for beat in out[:-1])

    range_bin = 77
    samples = []
    for k, echo in enumerate(window.echoes):
        i, q = echo.aligned[range_bin]
        samples.append(complex(i, q) * HAMMING[k] / 65536)
    expected = np.fft.fft(samples) / 8
    got = []
    for beat in out[32 * range_bin:32 * range_bin + 32]:
        for half in range(2):
            beam = beat.tdata >> (40 * half)
            re = (beam & 0xFFFFF) - ((beam & 0x80000) << 1)
            im = ((beam >> 20) & 0xFFFFF) - ((beam & 0x8000000000) >> 19)
            got.append(complex(re, im))
    assert np.max(np.abs(np.array(got) - expected)) < 8
    assert window_crc(out) == window_crc(window_beats(window))


def test_ring_test_discards_and_resynchronizes():
    beats = []
    for tag in range(0, 10):
        beats += echo_beats(tag, idle=100)
    beats += echo_beats(10, idle=100, flags=RING_TEST)
    beats += echo_beats(11, idle=100)
    beats += echo_beats(12, idle=100, flags=RING_TEST)
    beats += echo_beats(13, idle=100)
    result = run(beats)
    assert result.counters['discarded'] == 2
    assert result.counters['resyncs'] == 2
    assert [d.tag for d in result.decisions if d.resync] == [0, 12]


def test_core_reset_clears_state():
    beats = []
    for tag in range(0, 10):
        beats += echo_beats(tag, idle=100)
    cut = echo_beats(10, idle=100)
    cut[20] = Beat(cut[20].idle, cut[20].flags | CORE_RESET, cut[20].tdata)
    beats += cut + echo_beats(500, idle=100) + echo_beats(501)
    result = run(beats)
    assert result.counters['accepted'] == 2 and result.counters['resyncs'] == 1
    assert result.decisions[10].echo.complete is False
    assert len(result.resets) == 1


def gap_stream(first, count, gap, after):
    beats = []
    for tag in range(first, first + count):
        beats += echo_beats(tag, idle=100)
    beats += echo_beats(after, idle=gap)
    for tag in range(after + 1, after + 64):
        beats += echo_beats(tag, idle=100)
    return beats


def header_spacing(beats, index):
    decisions = run(beats).decisions
    return decisions[index].time - decisions[index - 1].time


def test_long_gap_resynchronizes():
    beats = gap_stream(200, 64, GAP_CYCLES, 200 + 63 + 600)
    result = run(beats)
    gap_header = result.decisions[64]
    assert gap_header.resync and gap_header.outcome == ACCEPTED
    assert result.counters['resyncs'] == 2 and result.counters['dropped'] == 0
    assert [w.first_tag for w in result.delivered] == [200, (200 + 63 + 600) % 1024]


def test_gap_after_tag_wrap_keeps_no_old_echo():
    newest = 263
    beats = gap_stream(200, 64, GAP_CYCLES, newest + 1025)
    result = run(beats)
    assert result.decisions[64].resync
    assert [w.first_tag for w in result.delivered] == [200, (newest + 1025) % 1024]


def test_gap_threshold_is_exact():
    after = 264
    probe = gap_stream(200, 64, GAP_CYCLES - 1000, after)
    idle = GAP_CYCLES - 1000 + GAP_CYCLES - header_spacing(probe, 64)
    short = gap_stream(200, 64, idle - 1, after)
    assert header_spacing(short, 64) == GAP_CYCLES - 1
    result = run(short)
    assert not result.decisions[64].resync and result.decisions[64].outcome == ACCEPTED
    assert [w.last_tag for w in result.delivered][:2] == [263, 264]

    exact = gap_stream(200, 64, idle, after)
    assert header_spacing(exact, 64) == GAP_CYCLES
    result = run(exact)
    assert result.decisions[64].resync
    assert [w.first_tag for w in result.delivered] == [200, 264]
