"""Receive model against cases worked by hand from the receive sections of the specification."""

import zlib

import pytest

from jcrmodel.receive import (Burst, ReceiveError, ReceivePort, Rule, classify, latency_bin, rule_hits)

PREAMBLE = bytes([0x55] * 7 + [0xD5])


def frame(size, ethertype=0x88B5, fill=0, fcs="good", head=b""):
    """A frame of size bytes, FCS included."""
    body = bytearray(bytes.fromhex("020000000010 020000000020") + ethertype.to_bytes(2, "big"))
    body[14:14 + len(head)] = head
    while len(body) < size - 4:
        body.append((len(body) * 7 + fill) & 0xFF)
    body = body[:size - 4]
    crc = zlib.crc32(bytes(body))
    if fcs == "bad":
        crc ^= 0x100
    return bytes(body) + crc.to_bytes(4, "little")


def burst(data, **options):
    return Burst(PREAMBLE + data, **options)


def kind(data, **options):
    return classify(burst(data, **options))[0]


# classes

def test_good_frame_counts_frame_and_bytes():
    port = ReceivePort()
    port.receive(burst(frame(64)))
    port.receive(burst(frame(1518)))
    assert port.counters[:10] == [2, 64 + 1518, 0, 0, 0, 0, 0, 0, 0, 0]


def test_carrier_without_sfd_is_no_frame():
    port = ReceivePort()
    assert port.receive(Burst(bytes([0x55] * 20))) is None
    assert port.receive(Burst(bytes([0x55] * 7 + [0x54]) + frame(64))) is None
    assert port.receive(Burst(bytes([0xD5]) + frame(64))) is None
    assert sum(port.counters) == 0


def test_short_preamble_still_gives_a_frame():
    assert classify(Burst(bytes([0x55, 0xD5]) + frame(64)))[0] == "good"


def test_symbol_comes_first():
    # RX_ER on byte 30 of a runt with a bad FCS: symbol, not runt
    assert kind(frame(40, fcs="bad"), error_at=(8 + 30,)) == "symbol"
    assert kind(frame(64), error_at=(8,)) == "symbol"
    assert kind(frame(64), error_at=(8 + 63,)) == "symbol"


def test_rx_er_in_the_preamble_is_not_a_symbol_error():
    assert kind(frame(64), error_at=(3, 7)) == "good"


def test_odd_nibble_classes_at_100():
    assert kind(frame(64), gigabit=False, odd_nibble=True) == "dribble"
    assert kind(frame(64, fcs="bad"), gigabit=False, odd_nibble=True) == "alignment"
    # They come before the size checks
    assert kind(frame(40), gigabit=False, odd_nibble=True) == "dribble"
    assert kind(frame(1600, fcs="bad"), gigabit=False, odd_nibble=True) == "alignment"
    # and after symbol, whose RX_ER may sit on the odd nibble itself
    data = frame(64)
    assert kind(data, gigabit=False, odd_nibble=True, error_at=(8 + len(data),)) == "symbol"


def test_preamble_of_odd_nibbles_at_100():
    # One more 0x5 nibble ahead of the preamble moves the byte boundaries,
    # which the receiver takes from the SFD nibble
    assert kind(frame(64), gigabit=False, lead_nibble=True) == "good"
    assert kind(frame(64), gigabit=False, lead_nibble=True, odd_nibble=True) == "dribble"
    assert kind(frame(64, fcs="bad"), gigabit=False, lead_nibble=True) == "crc"
    # Only 0x5 nibbles may come before the 0xD
    assert classify(Burst(bytes([0x55, 0x45, 0x55, 0xD5]) + frame(64), gigabit=False))[0] is None


def test_receive_time_refers_to_the_first_preamble_byte():
    port = latency_port()
    port.receive(burst(stamped(1000), start_ns=5000, gigabit=False, lead_nibble=True))
    port.receive(Burst(bytes([0x55, 0x55, 0xD5]) + stamped(1000), start_ns=5000))
    # 40 ns for the half byte, 5 bytes of 8 ns for the short preamble
    assert [result.latency_ns for result in port.results] == [4040, 3960]


def test_odd_nibble_cannot_arrive_at_1000():
    with pytest.raises(ReceiveError):
        classify(burst(frame(64), odd_nibble=True))


def test_runt():
    assert kind(frame(63)) == "runt"
    assert kind(frame(60, fcs="bad")) == "runt"
    assert kind(frame(64)) == "good"
    assert kind(b"\x02\x00") == "runt"


def test_oversized_with_and_without_tag():
    assert kind(frame(1518)) == "good"
    assert kind(frame(1519)) == "oversized"
    assert kind(frame(1519, fcs="bad")) == "oversized"
    assert kind(frame(1522, ethertype=0x8100)) == "good"
    assert kind(frame(1523, ethertype=0x8100)) == "oversized"
    assert kind(frame(1520, ethertype=0x8100, fcs="bad")) == "crc"


def test_crc():
    assert kind(frame(64, fcs="bad")) == "crc"
    assert kind(frame(1000, fcs="bad")) == "crc"


def test_each_frame_counts_once():
    port = ReceivePort()
    cases = [(frame(64), {}), (frame(64, fcs="bad"), {}), (frame(50), {}), (frame(1600), {}),
             (frame(64), {"error_at": (20,)}), (frame(64), {"gigabit": False, "odd_nibble": True}),
             (frame(64, fcs="bad"), {"gigabit": False, "odd_nibble": True})]
    for data, options in cases:
        port.receive(burst(data, **options))
    assert [port.counters[index] for index in (0, 2, 3, 4, 5, 6, 7)] == [1] * 7
    assert port.counters[1] == 64


def test_pause_frame_counts_as_good_and_pause():
    port = ReceivePort()
    head = bytes([0x00, 0x01, 0x00, 0x20])
    data = bytearray(frame(64, ethertype=0x8808, head=head))
    data[0:6] = bytes.fromhex("0180c2000001")
    data[60:64] = zlib.crc32(bytes(data[:60])).to_bytes(4, "little")
    port.receive(burst(bytes(data)))
    # opcode other than 1 is no pause
    port.receive(burst(frame(64, ethertype=0x8808, head=bytes([0x00, 0x02]))))
    assert port.counters[0] == 2 and port.counters[8] == 1


# match rules

def ipv4_udp(port_number, size=100):
    head = bytearray(20 + 8)
    head[0] = 0x45
    head[9] = 17
    head[22:24] = port_number.to_bytes(2, "big")
    return frame(size, ethertype=0x0800, head=bytes(head))


def port_with(rules):
    port = ReceivePort()
    for number, rule in rules.items():
        port.rules[number] = rule
    return port


def test_specification_example_chain():
    port = port_with({0: Rule(12, 0x08000000, 0xFFFF0000, 0, False, True),
                      1: Rule(36, 0x13880000, 0xFFFF0000, 20, True, True)})
    port.receive(burst(ipv4_udp(5000)))
    port.receive(burst(ipv4_udp(5001)))
    udp_not_ipv4 = bytearray(ipv4_udp(5000))
    udp_not_ipv4[12:14] = b"\x86\xdd"
    udp_not_ipv4[-4:] = zlib.crc32(bytes(udp_not_ipv4[:-4])).to_bytes(4, "little")
    port.receive(burst(bytes(udp_not_ipv4)))
    assert port.counters[20] == 1
    # rule 0 has index 0, which counts nothing
    assert port.counters[0] == 3 and sum(port.counters[10:]) == 1


def test_shared_index_counts_once_per_frame():
    port = port_with({2: Rule(12, 0x08000000, 0xFFFF0000, 30, False, True),
                      3: Rule(36, 0x13880000, 0xFFFF0000, 30, False, True)})
    port.receive(burst(ipv4_udp(5000)))
    port.receive(burst(ipv4_udp(6000)))
    port.receive(burst(frame(100)))
    assert port.counters[30] == 2


def test_chain_of_three_breaks_in_the_middle():
    rules = {4: Rule(12, 0x08000000, 0xFFFF0000, 40, False, True),
             5: Rule(23, 0x11000000, 0xFF000000, 5, True, True),
             6: Rule(36, 0x13880000, 0xFFFF0000, 41, True, True)}
    port = port_with(rules)
    port.receive(burst(ipv4_udp(5000)))
    tcp = bytearray(ipv4_udp(5000))
    tcp[23] = 6
    tcp[-4:] = zlib.crc32(bytes(tcp[:-4])).to_bytes(4, "little")
    port.receive(burst(bytes(tcp)))
    assert port.counters[40] == 2 and port.counters[41] == 1 and port.counters[5] == 0


def test_disabled_rule_breaks_its_chain_and_rule_0_ignores_the_bit():
    hits = rule_hits([Rule(0, 0, 0, 10, True, True), Rule(0, 0, 0, 11, False, False),
                      Rule(0, 0, 0, 12, True, True)], frame(64))
    assert hits == [True, False, False]


def test_rule_needs_four_bytes_before_the_fcs():
    # A 64-byte frame holds 60 bytes before its FCS, so offset 56 is the last that hits
    hits = rule_hits([Rule(56, 0, 0, 10, False, True), Rule(57, 0, 0, 11, False, True)], frame(64))
    assert hits == [True, False]


def test_rules_do_not_run_on_bad_frames():
    port = port_with({0: Rule(0, 0, 0, 50, False, True)})
    port.receive(burst(frame(64, fcs="bad")))
    port.receive(burst(frame(40)))
    port.receive(burst(frame(64)))
    assert port.counters[50] == 1


def test_rule_registers():
    port = ReceivePort()
    port.write(0x900 + 0x10 * 7, 0x800A_020C | 1 << 24)
    port.write(0x904 + 0x10 * 7, 0x12345678)
    port.write(0x908 + 0x10 * 7, 0xFFFF0000)
    rule = port.rules[7]
    assert (rule.offset, rule.index, rule.chain, rule.enable) == (0x20C, 0x0A, True, True)
    assert rule.control() == 0x800A_020C | 1 << 24
    assert (rule.value, rule.mask) == (0x12345678, 0xFFFF0000)
    port.write(0x004, 0x8003_002E)
    assert (port.latency.offset, port.latency.rule, port.latency.enable) == (46, 3, True)
    with pytest.raises(ReceiveError):
        port.write(0x90C, 0)


# latency histogram

@pytest.mark.parametrize("latency, expected", [
    (0, 0), (7, 0), (8, 1), (15, 1), (16, 2), (31, 2), (32, 3), (3000, 9), (4095, 9), (4096, 10),
    (400_000, 16), (8 * (2**30 - 1), 30), (8 * 2**30, 31), (20 * 10**9, 31)])
def test_bins(latency, expected):
    assert latency_bin(latency) == expected


def stamped(stamp, size=100, offset=46):
    head = bytearray(offset - 14 + 8)
    head[offset - 14:offset - 6] = stamp.to_bytes(8, "big")
    return frame(size, ethertype=0x0800, head=bytes(head))


def latency_port(lag_ns=0):
    port = port_with({2: Rule(12, 0x08000000, 0xFFFF0000, 0, False, True)})
    port.latency.offset, port.latency.rule, port.latency.enable = 46, 2, True
    port.lag_ns = lag_ns
    return port


def test_stamped_frame_goes_to_counter_9_and_its_bin():
    port = latency_port()
    port.receive(burst(stamped(400_000 - 3000), start_ns=400_000))
    port.receive(burst(stamped(0), start_ns=400_000))
    assert port.counters[9] == 2
    assert port.histogram[9] == 1 and port.histogram[16] == 1 and sum(port.histogram) == 2


def test_negative_or_invalid_time_is_rejected_and_still_stamped():
    port = latency_port()
    port.receive(burst(stamped(401_000), start_ns=400_000))
    port.receive(burst(stamped(1000), start_ns=400_000, time_valid=False))
    assert port.lat_rejected == 2 and port.counters[9] == 2 and sum(port.histogram) == 0


def test_latency_rule_needs_its_rule_and_eight_bytes():
    port = latency_port()
    port.receive(burst(frame(100)))
    # stamp at 46 needs bytes 46 to 53 before the FCS, so 58 bytes at least
    port.receive(burst(stamped(0, size=58), start_ns=1000))
    port.receive(burst(stamped(0, size=64, offset=53), start_ns=1000))
    port.latency.offset = 53
    port.receive(burst(stamped(0, size=64, offset=53), start_ns=1000))
    assert port.counters[9] == 1


def test_latency_rule_follows_the_chain():
    port = latency_port()
    port.rules[3] = Rule(36, 0x13880000, 0xFFFF0000, 0, True, True)
    port.latency.rule = 3
    data = bytearray(stamped(100))
    port.receive(burst(bytes(data), start_ns=5000))
    assert port.counters[9] == 0
    data[36:38] = (5000).to_bytes(2, "big")
    data[-4:] = zlib.crc32(bytes(data[:-4])).to_bytes(4, "little")
    port.receive(burst(bytes(data), start_ns=5000))
    assert port.counters[9] == 1 and port.histogram[10] == 1


def test_a_window_across_a_bin_edge_is_ambiguous():
    port = latency_port(lag_ns=96)
    port.receive(burst(stamped(10_000 - 4050), start_ns=10_000))
    port.receive(burst(stamped(10_000 - 3000), start_ns=10_000))
    port.receive(burst(stamped(10_040), start_ns=10_000))
    assert len(port.ambiguous) == 2 and port.histogram[9] == 1 and port.lat_rejected == 0


# reads while frames arrive

def test_bounds_between_two_instants():
    port = ReceivePort()
    for number in range(4):
        port.receive(burst(frame(64), start_ns=1000 * number, end_ns=1000 * number + 600))
    assert port.bounds("COUNTER.0", 1700, 2600) == (2, 3)
    assert port.bounds("COUNTER.1", 0, 10_000) == (0, 256)
    assert port.value("COUNTER.0") == 4


# frames whose count depends on timing

def test_open_frame_takes_one_choice_for_every_register():
    port = ReceivePort()
    port.rules[0] = Rule(0, 0, 0, 20, False, True)
    port.receive(burst(frame(64)))
    new_rules = [Rule(0, 0, 0, 21, False, True)] + [Rule() for _ in range(15)]
    port.receive_open([port.judge(burst(frame(64))), port.judge(burst(frame(64)), new_rules), None])
    reads = {"COUNTER.0": 2, "COUNTER.20": 1, "COUNTER.21": 1}
    assert port.settle(reads) == []
    assert port.settle({"COUNTER.0": 1, "COUNTER.20": 1, "COUNTER.21": 0}) == []
    # old and new at once
    assert port.settle({"COUNTER.0": 2, "COUNTER.20": 2, "COUNTER.21": 1}) == [
        "no one choice for the open frames explains every register read together"]


def test_open_frame_counted_in_part_is_refused():
    port = ReceivePort()
    port.receive_open([port.judge(burst(frame(64))), None])
    assert port.settle({"COUNTER.0": 1, "COUNTER.1": 0}) == [
        "no one choice for the open frames explains every register read together"]
    assert port.settle({"COUNTER.0": 2, "COUNTER.1": 64}) == ["COUNTER.0 is 2, model 0 or 1"]
    assert port.settle({"COUNTER.0": 1, "COUNTER.1": 64}, {"COUNTER.0": 1}) == [
        "no one choice for the open frames explains every register read together"]
