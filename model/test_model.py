"""Self-checks of the reference model against cases worked by hand from the specification."""

import math
import os
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import twrx_model as model
from twrx_model import Dump, StationLoop, Receiver


def steady_dump(cycles, chip=0, fraction=0, prompt=(0, 0), early=(0, 0), late=(0, 0)):
    """A dump whose carrier phase is the given whole number of cycles."""
    taps_i = [0, early[0], prompt[0], late[0], 0]
    taps_q = [0, early[1], prompt[1], late[1], 0]
    theta = ((cycles << 16) & model.MASK32) << 16
    return Dump(taps_i, taps_q, theta, chip, fraction, (5, 100, True))


def serve(loop, dump, cycles_per_chip=0, code_length=10240, threshold=0x8000,
          gains=0x0C0A_0804):
    return loop.service(dump, 4, 2, code_length, cycles_per_chip, gains, threshold)


# Tables and arithmetic

def test_cordic_angles():
    expected = [round(2 ** 16 * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(12)]
    assert model.CORDIC_ANGLES == expected
    assert sum(model.CORDIC_ANGLES) == 18177


def test_carrier_table():
    assert model.COSINE[0] == 31 and model.SINE[0] == 0
    assert model.COSINE[8] == 22 and model.SINE[8] == 22
    assert model.COSINE[16] == 0 and model.SINE[16] == 31
    assert model.COSINE[32] == -31 and model.SINE[48] == -31
    for i in range(64):
        for value in (31 * math.cos(2 * math.pi * i / 64), 31 * math.sin(2 * math.pi * i / 64)):
            assert abs(abs(value - math.floor(value)) - 0.5) > 1e-3


def test_mixer_bound():
    # the corners at index 8 reach 128 * 44 exactly
    assert model.mix(-128, -128, 8) == (-44, 0)
    assert model.mix(127, 127, 8) == (44, 0)
    assert model.mix(-128, 127, 8)[1] == 44

    samples = numpy.arange(-128, 128, dtype=numpy.int64)
    i = samples[:, None]
    q = samples[None, :]
    largest = 0
    for index in range(64):
        cosine = model.COSINE[index]
        sine = model.SINE[index]
        mixed_i = (i * cosine + q * sine + 64) >> 7
        mixed_q = (q * cosine - i * sine + 64) >> 7
        assert numpy.abs(i * cosine + q * sine).max() <= 128 * 44
        largest = max(largest, int(numpy.abs(mixed_i).max()), int(numpy.abs(mixed_q).max()))
    assert largest == 44
    assert 44 * 163840 == 7208960 < 2 ** 23


def test_cordic_by_hand():
    # (-1000, -1000) folds to (1000, 1000); z runs 8192, 13028, 10473, 9176, 8525, 8199,
    # 8036, 8117, 8158, 8178, 8188, 8193
    assert model.carrier_discriminator(-1000, -1000) == 8193
    assert model.carrier_discriminator(1000, 1000) == 8193
    # zero prompt: y stays 0, so every step adds its angle
    assert model.carrier_discriminator(0, 0) == 18177


def test_cordic_against_atan():
    for angle in range(-85, 90, 5):
        radians = math.radians(angle)
        i = round(3_000_000 * math.cos(radians))
        q = round(3_000_000 * math.sin(radians))
        ideal = angle / 360 * 65536
        assert abs(model.carrier_discriminator(i, q) - ideal) < 12
    # a data sign flip changes nothing
    assert model.carrier_discriminator(-2_000_000, 700_000) == \
        model.carrier_discriminator(2_000_000, -700_000)
    # full-scale accumulators stay inside 27 bits
    extreme = 1 << 23
    assert abs(model.carrier_discriminator(-extreme, -extreme) - 8192) < 4
    assert abs(model.carrier_discriminator(-extreme, extreme - 1) + 8192) < 4


def test_magnitude():
    assert model.magnitude(-10, 4) == 12
    assert model.magnitude(3, -9) == 10
    assert model.magnitude(-(1 << 23), -(1 << 23)) == (1 << 23) + (1 << 22)


def test_integer_cycles_rounding():
    assert model.cycles_from_residual(0x1_8000) == 2
    assert model.cycles_from_residual(0x1_7FFF) == 1
    assert model.cycles_from_residual(-0x8000) == 0
    assert model.cycles_from_residual(-0x8001) == 0xFFFF_FFFF


# Lane

def test_constant_input_dump():
    receiver = Receiver(5)
    code_words = [0] * 2
    receiver.code_memory[0][0:2] = code_words
    context = receiver.contexts[0]
    context.start(0, 0x1000_0000, 0, 100, 128)
    dumps = [context.take(64, 0, (1, sample, True)) for sample in range(128)]
    assert all(dump is None for dump in dumps[:-1])
    dump = dumps[-1]
    # (64 * 31 + 64) >> 7 is 16 for every sample and every tap
    assert dump.taps_i == [16 * 128] * 5
    assert dump.taps_q == [0] * 5
    assert dump.chip == 8 and dump.fraction == 0
    assert dump.index == 127


def test_code_window_and_wrap():
    receiver = Receiver(5)
    receiver.code_memory[0][0] = 0b101
    context = receiver.contexts[0]
    context.start(0, 0x4000_0000, 1, 3, 1000)
    windows = []
    for sample in range(10):
        context.take(0, 0, (0, sample, False))
        windows.append(list(context.window))
    assert windows[0] == [0, 0, 0, 0, 0]
    assert windows[1] == [1, 0, 0, 0, 0]
    assert windows[3] == [1, 1, 0, 0, 0]
    assert windows[5] == [1, 1, 1, 0, 0]
    assert windows[7] == [0, 1, 1, 1, 0]
    assert context.chip == 0
    # at h = 1 the taps sit at chips 1, 1, 0, 0 and -1 (that is 2)
    assert windows[9] == [0, 0, 1, 1, 1]


def test_prompt_tap():
    assert [model.prompt_tap(n) for n in (4, 5, 6)] == [1, 2, 2]


# Loop engine

def test_unwrapping():
    loop = StationLoop()
    loop.start(0, 0)
    serve(loop, steady_dump(32767, chip=99, fraction=0x8000_0000), code_length=100)
    assert loop.carrier_unwrapped == 32767 << 16
    assert loop.code_unwrapped == (99 << 16) | 0x8000
    serve(loop, steady_dump(-32767, chip=1), code_length=100)
    # the carrier phase wraps at 32 bits, the code at the code length
    assert loop.carrier_unwrapped == 32769 << 16
    assert loop.code_unwrapped == (101 << 16)


def test_outer_taps():
    dump = steady_dump(0, prompt=(1000, 0))
    dump.taps_i = [3000, 0, 1000, 0, -600]
    dump.taps_q = [400, 0, 0, 0, 800]
    loop = StationLoop()
    loop.start(0, 0)
    record = serve(loop, dump)[0]
    # taps 0 and 4 are outside early, prompt and late: 3200 and 1100
    assert record[3] & 0xFFFF == (3200 + 1100) >> 8
    dump.taps_i = [1 << 23, 0, 1000, 0, -(1 << 23)]
    dump.taps_q = [1 << 23, 0, 0, 0, 1 << 23]
    loop.start(0, 0)
    record = serve(loop, dump)[0]
    assert record[3] & 0xFFFF == 0xFFFF


def test_residual_and_cycles():
    loop = StationLoop()
    loop.start(0, 0)
    record, _, _, residual = serve(loop, steady_dump(10, chip=3, fraction=0x4000_0000),
                                   cycles_per_chip=2)
    assert residual == (10 << 16) - 2 * ((3 << 16) | 0x4000)
    assert record[3] >> 32 == 4


def test_slip_rule_at_epochs_128_and_129():
    # the history holds BIST zeros, the residual is a steady 40 cycles, the threshold 2 cycles
    loop = StationLoop()
    loop.history = [0] * model.HISTORY_DEPTH
    loop.start(0, 0)
    threshold = 2 << 16
    for epoch in range(1, 129):
        record = serve(loop, steady_dump(40), threshold=threshold)[0]
        assert (record[0] >> 62) & 1 == 1
        assert (record[0] >> 61) & 1 == 0
    assert loop.fill == 128
    assert loop.running_sum == 128 * (40 << 16)

    # epoch 129: first test, mean 40 cycles, no slip
    record = serve(loop, steady_dump(40), threshold=threshold)[0]
    assert (record[0] >> 62) & 1 == 0
    assert (record[0] >> 61) & 1 == 0

    # exactly the threshold away is not a slip, one more step is
    record = serve(loop, steady_dump(42), threshold=threshold)[0]
    assert (record[0] >> 61) & 1 == 0
    record = serve(loop, steady_dump(43), threshold=threshold)[0]
    assert (record[0] >> 61) & 1 == 1


def test_slip_history_after_enable():
    # a second track starts from an empty sum and ignores the first track's words
    loop = StationLoop()
    loop.start(0, 0)
    for epoch in range(200):
        serve(loop, steady_dump(40))
    loop.start(0, 0)
    for epoch in range(128):
        record = serve(loop, steady_dump(-7), threshold=0x100)[0]
        assert (record[0] >> 62) & 1 == 1
    record = serve(loop, steady_dump(-7), threshold=0x100)[0]
    assert (record[0] >> 61) & 3 == 0
    assert loop.running_sum == 128 * (-7 << 16)


def test_loop_filters():
    loop = StationLoop()
    loop.start(0x0100_0000, 0x1000_0000)
    gains = 4 | (8 << 8) | (2 << 16) | (3 << 24)
    dump = steady_dump(0, prompt=(1000, 1000), early=(0, 400), late=(-300, 0))
    _, carrier_word, code_word, _ = serve(loop, dump, gains=gains)
    error = 8193 << 16
    assert loop.carrier_integrator == 0x0100_0000 + (error >> 8)
    assert carrier_word == loop.carrier_integrator + (error >> 4)
    assert code_word == 0x1000_0000 + (100 >> 3) + (100 >> 2)


# Time base and registers

def test_time_base():
    time_base = model.TimeBase()
    assert time_base.take(False) == (0, 1, False)
    assert time_base.take(True) == (1, 0, True)
    assert time_base.take(False) == (1, 1, True)
    time_base.seconds_load = 0x12345
    assert time_base.take(False) == (1, 2, True)
    assert time_base.take(True) == (0x12345, 0, True)
    assert time_base.take(True) == (0x12346, 0, True)


def test_register_map():
    receiver = Receiver(5)
    period = model.station_address(3, model.PERIOD)
    assert receiver.read(period) == (model.DONE, 40000)
    assert receiver.read(model.LOOP_GAINS) == (model.DONE, 0x0C0A_0804)
    assert receiver.read(model.SLIP_THRESHOLD) == (model.DONE, 0x8000)
    assert receiver.read(model.station_address(8, model.CODE_FREQ)) == (model.DONE, 0x1000_0000)
    assert receiver.read(model.station_address(8, model.CODE_LENGTH)) == (model.DONE, 10240)
    assert receiver.read(0x207 + 16 * 8) == (model.REFUSED, 0)
    assert receiver.read(0x290) == (model.REFUSED, 0)

    assert receiver.write(period, 127) == model.REFUSED
    assert receiver.write(period, 163841) == model.REFUSED
    assert receiver.write(period, 128) == model.DONE
    assert receiver.write(model.station_address(3, model.CODE_LENGTH), 0) == model.REFUSED
    assert receiver.write(model.station_address(3, model.CODE_FREQ), 1 << 31) == model.REFUSED
    assert receiver.read(model.STATUS)[1] & model.STATUS_CONFIG_REFUSED
    receiver.write(model.STATUS, model.STATUS_CONFIG_REFUSED)
    assert not receiver.read(model.STATUS)[1] & model.STATUS_CONFIG_REFUSED

    # station 3 is context 0 of lane 1
    receiver.write(model.CONTROL, 1 << 3)
    assert receiver.write(period, 256) == model.REFUSED
    receiver.write(model.CODE_ADDRESS, (1 << 9) | 160)
    receiver.write(model.CODE_DATA_LOW, 5)
    assert receiver.write(model.CODE_DATA_HIGH, 0) == model.DONE
    assert receiver.write(model.CODE_DATA_HIGH, 0) == model.DONE
    receiver.write(model.CODE_ADDRESS, (1 << 9) | 0)
    assert receiver.write(model.CODE_DATA_HIGH, 0) == model.REFUSED
    assert receiver.read(model.CODE_ADDRESS) == (model.DONE, (1 << 9) | 1)
    receiver.write(model.CODE_ADDRESS, 480)
    assert receiver.write(model.CODE_DATA_HIGH, 0) == model.REFUSED
    assert receiver.read(model.STATUS)[1] & model.STATUS_CODE_WRITE_DROPPED


def run_all():
    tests = [(name, test) for name, test in sorted(globals().items())
             if name.startswith("test_") and callable(test)]
    for name, test in tests:
        test()
        print(f"pass  {name}")
    print(f"{len(tests)} checks passed")


if __name__ == "__main__":
    run_all()
