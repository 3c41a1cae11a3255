#!/usr/bin/env python3
# ============================================================================
# test_model.py: self-checks of the reference model
# ============================================================================

import os
import random
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import helsingor_model as model


# ============================================================================
# CRC and framing
# ============================================================================

def test_crc_example():
    assert model.crc16([0x0501, 0x1005, 0x0000, 0x0000, 0x0000, 0x0000]) == 0xB14B


def test_crc_catches_one_bit():
    beats = model.with_crc([0x1234, 0x0801, 1, 2, 3, 4])
    for bit in range(16 * 6):
        flipped = list(beats)
        flipped[bit // 16] ^= 1 << (bit % 16)
        assert model.crc16(flipped[:6]) != flipped[6]


def test_framing_bad_message_then_hunt():
    framer = model.Framer()
    message = model.with_crc([0x0101, 0x0002, 0, 0, 0, 0])
    bad = list(message)
    bad[6] ^= 1
    events = [framer.beat(beat)[0] for beat in message + bad + message]
    assert events.count(model.COMMIT) == 2 and events.count(model.DISCARD) == 1
    assert framer.locked

    events = [framer.beat(beat)[0] for beat in bad + bad]
    assert not framer.locked
    events = [framer.beat(beat)[0] for beat in message * 2]
    assert events[-1] == model.LOCK and model.COMMIT not in events
    assert [framer.beat(beat)[0] for beat in message][-1] == model.COMMIT


# ============================================================================
# Duplicate drop
# ============================================================================

def test_dedup_window_edges():
    dedup = model.Dedup()
    assert [dedup.message(0, 0, s) for s in (200, 148, 147)] == [True, True, False]
    assert dedup.message(0, 1, 148) is False
    assert dedup.message(0, 1, 147) is True


def test_dedup_silent_plane_across_wrap():
    dedup = model.Dedup()
    assert dedup.message(3, 1, 10)
    assert all(dedup.message(3, 0, s % 2048) for s in range(11, 11 + 2100))


def test_dedup_drop_enable_forwards_and_updates():
    dedup = model.Dedup()
    dedup.drop_enable = False
    assert dedup.message(0, 0, 5) and dedup.message(0, 1, 5)
    dedup.drop_enable = True
    assert dedup.message(0, 0, 5) is False


def test_dedup_exactly_once_in_bound():
    rng = random.Random(1)
    dedup = model.Dedup()
    copies = [(plane, s) for s in range(2500) for plane in (0, 1) if rng.random() > 0.2]
    arrivals = sorted(copies, key=lambda copy: copy[1] + rng.randint(0, 40))
    newest = -1
    arrived = set()
    forwarded = []
    for plane, s in arrivals:
        if s < newest - 52:
            continue
        newest = max(newest, s)
        arrived.add(s)
        if dedup.message(1, plane, s % 2048):
            forwarded.append(s)
    assert sorted(forwarded) == sorted(arrived)


# ============================================================================
# Log, arrival and link delay
# ============================================================================

def test_log_wraps():
    log = model.Log()
    for index in range(257):
        log.write([index, 1, 2, 3, 4, 5], 0x1_2345_6789 + index)
    assert log.write_index == 1 and log.count == 257
    assert log.read(0) == [256, 1, 2, 3, 4, 5, 0x6889, 0x2345]


def test_arrival_count_wraps():
    assert model.arrival_time(1_000_000, 100, 0xFFFF_FF9C) == 1_000_000 - 2_000
    assert not model.is_stale(1024, 0, 1) and model.is_stale(1025, 0, 1)


def test_link_delay_filter():
    delays = model.LinkDelay()
    for sample in range(100, 115):
        delays.response(2, 1_000 + sample, 1_000)
    assert delays.filtered(2) == 0
    delays.response(2, 1_000 + 115, 1_000)
    assert delays.filtered(2) == sum(range(100, 116)) // 32
    delays.response(2, 1_000 + 1_000, 1_000)
    assert delays.filtered(2) == (sum(range(101, 116)) + 1_000) // 32
    delays.asymmetry[2] = 0xFFF6
    assert delays.one_way(2) == delays.filtered(2) - 10
    assert delays.response(2, 5, 6) is None and delays.discards == 1


# ============================================================================
# Grandmaster, servo and PPS
# ============================================================================

def test_grandmaster_ranking_and_timeout():
    table = model.GrandmasterTable(candidates=4, timeout=2)
    table.announce(0x20, 10, 6, 0x20, 1)
    table.announce(0x10, 10, 6, 0x21, 2)
    assert table.selected().identity == 0x20
    for _ in range(3):
        table.tick()
        table.announce(0x10, 10, 6, 0x21, 2)
    assert table.selected().identity == 0x10


def test_servo_pi_and_average():
    servo = model.Servo()
    assert not servo.sample(5)
    assert servo.increment == model.NOMINAL_INCREMENT + 5 * 0x400 + 5 * 0x10
    assert servo.average == model.NOMINAL_INCREMENT + ((5 * 0x400 + 5 * 0x10) >> 8)
    before = servo.average
    assert not servo.sample(-100)
    assert servo.average == before + ((servo.increment - before) >> 8)
    assert servo.sample(-10_000)
    assert servo.time == (1 << 96) - (10_000 << 32)


def test_servo_holdover_uses_average():
    servo = model.Servo(holdover_timeout=1)
    servo.sample(50)
    servo.tick()
    servo.tick()
    assert servo.holdover and servo.increment == servo.average


def test_pps_rise_after_load():
    rise, fall = model.pps_edges(999_999_000 << 32, model.NOMINAL_INCREMENT, 0x64)[0]
    assert rise == 133
    assert (999_999_000 << 32) + rise * model.NOMINAL_INCREMENT >= 10**9 << 32
    assert (999_999_000 << 32) + (rise - 1) * model.NOMINAL_INCREMENT < 10**9 << 32


# ============================================================================
# Generated tables
# ============================================================================

def test_cases_match_the_model():
    with tempfile.TemporaryDirectory() as folder:
        subprocess.run([sys.executable, os.path.join(HERE, "make_cases.py"), "--out", folder],
                       check=True, stdout=subprocess.DEVNULL)
        cases = os.path.join(HERE, os.pardir, "tests", "cases")
        for name in sorted(os.listdir(folder)):
            with open(os.path.join(folder, name)) as fresh, open(os.path.join(cases, name)) as kept:
                assert fresh.read() == kept.read(), name


if __name__ == "__main__":
    tests = [(name, test) for name, test in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:
            failed += 1
            print("FAILED {}: {}: {}".format(name, type(error).__name__, error))
    print("{} passed, {} failed".format(len(tests) - failed, failed))
    sys.exit(1 if failed else 0)
