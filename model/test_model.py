# ============================================================================
# test_model.py : self-test of the vexec reference model
# ============================================================================
import random
import sys
from itertools import product

from vexec_model import (
    ADDR_ID, ADDR_PARITY_INJECT, ADDR_PARITY_STATUS, ALU_ADD, ALU_ADDI, ALU_ADDS, ALU_MOV,
    ALU_MOVI, ALU_SAT, ALU_SEL, ALU_SHRA, ALU_SUB, ID_VALUE, MAC_MAC, MAC_MACZ, MAC_MUL,
    MAC_MULLO, MAC_RDACC, RING_RESP_ERR, RING_RESP_OK, ModelError, Schedule, VexecModel,
    decode, encode, estimate_cycles, lanes_of, min_distance, normalize, read_cycles, vector_of)


def reg(cluster, number):
    return (cluster << 7) | number


def splat(value):
    return vector_of([value] * 8)


def one(cluster, **fields):
    return {cluster: dict(valid=1, **fields)}


# ---------------------------------------------------------------- arithmetic
def test_alu_lanes():
    model = VexecModel()
    model.write_register(0, 1, vector_of([0x7FFF, 1, 0x8000, 5, 0, 0xFFFF, 3, 9]))
    model.write_register(0, 2, vector_of([1, 2, 0xFFFF, 7, 0, 1, 3, 9]))
    model.transfer(one(0, alu_op=ALU_ADDS, alu_dst=3, alu_src_a=1, alu_src_b=2, alu_mask=0xFF))
    model.transfer(one(0, alu_op=ALU_SEL, alu_dst=4, alu_src_a=1, alu_src_b=2, alu_imm=0x0F, alu_mask=0xFF))
    model.transfer(one(0, alu_op=ALU_SHRA, alu_dst=5, alu_src_a=1, alu_imm=4, alu_mask=0xFF))
    model.transfer(one(0, alu_op=ALU_SAT, alu_dst=6, alu_src_a=1, alu_imm=2, alu_mask=0xFF))
    assert lanes_of(model.register(0, 3)) == [0x7FFF, 3, 0x8000, 12, 0, 0, 6, 18]
    assert lanes_of(model.register(0, 4)) == [0x7FFF, 1, 0x8000, 5, 0, 1, 3, 9]
    assert lanes_of(model.register(0, 5)) == [0x07FF, 0, 0xF800, 0, 0, 0xFFFF, 0, 0]
    assert lanes_of(model.register(0, 6)) == [3, 1, 0xFFFC, 3, 0, 0xFFFF, 3, 3]


def test_mac_and_read_out():
    for lanes in (8, 4):
        model = VexecModel(mac_lanes=lanes)
        model.write_register(1, 8, splat(0x8000))
        model.write_register(1, 9, splat(0x4000))
        model.transfer(one(1, mac_op=MAC_MUL, mac_dst=10, mac_src_a=reg(1, 8), mac_src_b=reg(1, 8), mac_mask=0xFF))
        model.transfer(one(1, mac_op=MAC_MULLO, mac_dst=11, mac_src_a=reg(1, 9), mac_src_b=reg(1, 9), mac_mask=0xFF))
        model.transfer(one(1, mac_op=MAC_MACZ, mac_src_a=reg(1, 9), mac_src_b=reg(1, 9), mac_mask=0xFF))
        model.transfer(one(1, mac_op=MAC_MAC, mac_src_a=reg(1, 8), mac_src_b=reg(1, 9), mac_mask=0x0F))
        model.transfer(one(1, mac_op=MAC_RDACC, mac_dst=12, mac_shift=15, mac_mask=0xFF))
        assert lanes_of(model.register(1, 10)) == [0x7FFF] * 8
        assert lanes_of(model.register(1, 11)) == [0] * 8
        assert model.accumulator(1, 0) == 0x10000000 - 0x20000000
        assert model.accumulator(1, 7) == 0x10000000
        assert lanes_of(model.register(1, 12)) == [0xE000] * 4 + [0x2000] * 4


# ---------------------------------------------------------------- write order and copies
def test_same_register_slots():
    model = VexecModel()
    model.write_register(2, 1, splat(0x1111))
    model.push_beat(splat(0x3333) << 256)
    bundle = one(2, mac_op=MAC_MULLO, mac_dst=7, mac_src_a=reg(2, 1), mac_src_b=reg(2, 1), mac_mask=0xFF,
                 alu_op=ALU_MOVI, alu_dst=reg(2, 7), alu_imm=0x2222, alu_mask=0x0F,
                 sin_en=1, sin_dst=7, sin_mask=0x03)
    model.transfer(bundle)
    assert lanes_of(model.register(2, 7)) == [0x3333] * 2 + [0x2222] * 2 + [0x4321] * 4


def test_read_sees_old_value_and_copy_lands_last():
    model = VexecModel()
    model.write_register(0, 5, splat(1))
    model.write_register(3, 5, splat(9))
    model.transfer({0: dict(valid=1, alu_op=ALU_ADD, alu_dst=reg(0, 5), alu_src_a=reg(0, 5), alu_src_b=reg(0, 5), alu_mask=0xFF),
                    1: dict(valid=1, alu_op=ALU_MOVI, alu_dst=reg(0, 5), alu_imm=7, alu_mask=0xF0),
                    3: dict(valid=1, alu_op=ALU_MOV, alu_dst=reg(0, 5), alu_src_a=reg(3, 5), alu_mask=0xC0)})
    assert lanes_of(model.register(0, 5)) == [2] * 4 + [7] * 2 + [9] * 2


# ---------------------------------------------------------------- streams
def test_stream_quarters():
    model = VexecModel()
    program = [{0: dict(valid=1, sin_en=1, sin_dst=4, sin_mask=0xFF),
                2: dict(valid=1, alu_op=ALU_MOVI, alu_dst=reg(2, 1), alu_imm=0xBEEF, alu_mask=0, alu_sout=1)}]
    assert model.transfer(program[0]) == []
    beats = model.push_beat((splat(0xAAAA) << 128) | splat(0x5555))
    assert beats == [splat(0xBEEF) << 256]
    assert model.register(0, 4) == splat(0x5555)
    assert lanes_of(model.register(2, 1)) == [0] * 8
    assert model.unwritten_reads == []


# ---------------------------------------------------------------- parity and ring
def test_parity_inject_and_clear():
    model = VexecModel()
    assert model.ring_read(ADDR_ID) == (RING_RESP_OK, ADDR_ID, ID_VALUE)
    model.ring_write(ADDR_PARITY_INJECT, 0x2)
    model.transfer(one(1, alu_op=ALU_MOVI, alu_dst=reg(1, 6), alu_imm=3, alu_mask=0xFF))
    model.ring_write(ADDR_PARITY_INJECT, 0)
    assert model.ring_read(ADDR_PARITY_STATUS)[2] == 0
    model.transfer(one(1, alu_op=ALU_MOV, alu_dst=reg(1, 7), alu_src_a=reg(1, 6), alu_mask=0xFF))
    assert model.ring_read(ADDR_PARITY_STATUS)[2] == 1 << (4 * 1 + 2)
    model.ring_write(ADDR_PARITY_STATUS, 0xFFFF)
    assert model.parity_status() == 0
    model.in_reset = True
    assert model.ring_read(ADDR_ID)[0] == RING_RESP_ERR
    assert model.ring_read(0xB000) is None


def test_unwritten_register_option():
    bundle = one(3, alu_op=ALU_MOV, alu_dst=reg(3, 1), alu_src_a=reg(3, 13), alu_mask=0xFF)
    relaxed = VexecModel()
    relaxed.transfer(bundle)
    assert relaxed.parity_status() == 0 and len(relaxed.unwritten_reads) == 8
    strict = VexecModel(unwritten_parity="error")
    strict.transfer(bundle)
    assert strict.parity_status() == 1 << (4 * 3 + 1)

    # only lanes that the result uses are checked
    masked = VexecModel(unwritten_parity="error")
    masked.transfer(one(0, alu_op=ALU_MOVI, alu_dst=reg(0, 2), alu_imm=1, alu_mask=0x0F))
    masked.transfer(one(0, alu_op=ALU_MOV, alu_dst=reg(0, 3), alu_src_a=reg(0, 2), alu_mask=0x0F))
    assert masked.parity_status() == 0
    masked.transfer(one(0, alu_op=ALU_MOV, alu_dst=reg(0, 3), alu_src_a=reg(0, 2), alu_mask=0x0F, alu_sout=1))
    assert masked.parity_status() == 1 << 2


def test_parity_lane_masks():
    def run(bundle):
        model = VexecModel()
        for r in (5, 7):
            model.write_register(3, r, splat(3))
        model.write_register(0, 7, splat(3))
        model.ring_write(ADDR_PARITY_INJECT, 0x8)
        model.transfer(one(3, alu_op=ALU_MOVI, alu_dst=reg(3, 5), alu_imm=0x1234, alu_mask=0x01))
        model.ring_write(ADDR_PARITY_INJECT, 0)
        model.transfer(bundle)
        return model.parity_status()

    # MAC and ALU sources, local and remote, checked only under their own masks
    mul = dict(mac_op=MAC_MUL, mac_dst=8)
    add = dict(alu_op=ALU_ADD, alu_dst=reg(3, 6))
    for mask in (0xF0, 0x00):
        assert run(one(3, mac_src_a=reg(3, 5), mac_src_b=reg(3, 7), mac_mask=mask, **mul)) == 0
        assert run(one(0, mac_src_a=reg(0, 7), mac_src_b=reg(3, 5), mac_mask=mask, **mul)) == 0
    assert run(one(3, mac_op=MAC_MACZ, mac_src_a=reg(3, 7), mac_src_b=reg(3, 5), mac_mask=0xFE)) == 0
    assert run(one(3, alu_src_a=reg(3, 5), alu_src_b=reg(3, 7), alu_mask=0xFE, **add)) == 0
    assert run(one(0, alu_op=ALU_MOV, alu_dst=reg(0, 6), alu_src_a=reg(3, 5), alu_mask=0xFE)) == 0
    assert run(one(3, mac_src_a=reg(3, 5), mac_src_b=reg(3, 7), mac_mask=0x01, **mul)) == 1 << 13
    assert run(one(3, alu_src_a=reg(3, 7), alu_src_b=reg(3, 5), alu_mask=0x01, **add)) == 1 << 13
    assert run(one(0, alu_op=ALU_MOV, alu_dst=reg(0, 6), alu_src_a=reg(3, 5), alu_mask=0, alu_sout=1)) == 1 << 13


# ---------------------------------------------------------------- ports and timing
def test_encode_round_trip():
    rng = random.Random(5)
    for _ in range(50):
        bundle = {k: dict(valid=1, mac_op=rng.randrange(8), mac_dst=rng.randrange(128),
                          mac_src_a=rng.randrange(512), alu_dst=rng.randrange(512),
                          alu_imm=rng.randrange(1 << 16), sin_mask=rng.randrange(256))
                  for k in range(4)}
        ports = encode(bundle)
        assert encode(decode(ports)) == ports
    assert encode(one(3, alu_sout=1))["op_alu_sout"] == 0x8
    assert encode(one(1, alu_dst=reg(2, 5)))["op_alu_dst"] == reg(2, 5) << 9


def test_read_cycles_and_distances():
    same_bank = one(0, mac_op=MAC_MUL, mac_src_a=1, mac_src_b=5, alu_op=ALU_ADD, alu_src_a=9, alu_src_b=1)
    assert read_cycles(same_bank) == 3
    producer = one(0, mac_op=MAC_MUL, mac_dst=5, mac_src_a=1, mac_src_b=2, mac_mask=0xFF)
    consumer = one(0, alu_op=ALU_MOV, alu_dst=6, alu_src_a=5, alu_mask=0xFF)
    assert min_distance(producer, consumer, 8) == 2
    assert min_distance(producer, consumer, 4) == 3
    copy = one(0, alu_op=ALU_MOVI, alu_dst=reg(3, 5), alu_mask=0xFF)
    reader = one(3, alu_op=ALU_MOV, alu_dst=reg(3, 6), alu_src_a=reg(3, 5), alu_mask=0xFF)
    assert min_distance(copy, reader) == 4
    local = one(0, alu_op=ALU_MOVI, alu_dst=5, alu_mask=0xFF)
    remote = one(3, alu_op=ALU_MOV, alu_dst=reg(3, 6), alu_src_a=reg(0, 5), alu_mask=0xFF)
    assert min_distance(local, remote) == 5
    assert estimate_cycles([local] * 10)["cycles"] == 10


def test_write_delays_and_empty_masks():
    # MAC at W+1, ALU at W+2 and stream-in at W+3 on one register at four lanes
    schedule = Schedule(4)
    bundle = one(2, mac_op=MAC_MULLO, mac_dst=7, mac_src_a=reg(2, 1), mac_src_b=reg(2, 1), mac_mask=0xFF,
                 alu_op=ALU_MOVI, alu_dst=reg(2, 7), alu_mask=0x0F, sin_en=1, sin_dst=7, sin_mask=0x03)
    assert schedule.issue(bundle) == 0
    assert schedule.last_write[(2, 7)] == 9
    assert sorted(cycle for cluster, bank, cycle in schedule.bank_port if cluster == 2) == [7, 8, 9]

    # a reader waits for the slower of two writes of one register
    both = one(0, mac_op=MAC_MUL, mac_dst=5, mac_src_a=1, mac_src_b=2, mac_mask=0x0F,
               alu_op=ALU_MOVI, alu_dst=5, alu_mask=0xF0)
    assert min_distance(both, one(0, alu_op=ALU_MOV, alu_dst=6, alu_src_a=5, alu_mask=0xFF), 4) == 3

    # a slot with lane mask 0 reserves no port and holds no reader
    product = one(0, mac_op=MAC_MUL, mac_dst=5, mac_src_a=1, mac_src_b=2, mac_mask=0)
    reader = one(0, alu_op=ALU_MOV, alu_dst=6, alu_src_a=5, alu_mask=0xFF)
    assert min_distance(product, reader, 4) == 1
    schedule = Schedule(4)
    schedule.issue(one(1, alu_op=ALU_MOVI, alu_dst=reg(3, 4), alu_mask=0, sin_en=1, sin_dst=8, sin_mask=0))
    assert not schedule.bank_port and len(schedule.switch_port) == 1

    # the stream-in pop of an empty mask still happens
    model = VexecModel(mac_lanes=4)
    model.push_beat(splat(0x1234))
    model.transfer(one(0, sin_en=1, sin_dst=3, sin_mask=0))
    assert model.stream_in == [] and model.register(0, 3) == 0


def test_copy_waits():
    # copies to one cluster take consecutive switch cycles in source cluster order
    schedule = Schedule(4)
    schedule.issue({0: dict(valid=1, alu_op=ALU_MOVI, alu_dst=reg(3, 5), alu_mask=0xFF),
                    1: dict(valid=1, alu_op=ALU_MOVI, alu_dst=reg(3, 9), alu_mask=0xFF)})
    assert sorted(schedule.switch_port) == [(3, 6), (3, 7)]
    assert (schedule.last_write[(3, 5)], schedule.last_write[(3, 9)]) == (8, 9)

    # a copy lands after its destination's own writes of the bundle
    schedule = Schedule(4)
    schedule.issue({3: dict(valid=1, mac_op=MAC_MULLO, mac_dst=5, mac_src_a=reg(3, 1), mac_src_b=reg(3, 2),
                            mac_mask=0xFF, alu_op=ALU_MOVI, alu_dst=reg(3, 5), alu_mask=0xFF,
                            sin_en=1, sin_dst=5, sin_mask=0xFF),
                    0: dict(valid=1, alu_op=ALU_MOVI, alu_dst=reg(3, 5), alu_mask=0x01)})
    assert schedule.last_write[(3, 5)] == 10

    # a later local write of a copied register waits until it lands after the copy
    copy = one(0, alu_op=ALU_MOVI, alu_dst=reg(3, 5), alu_mask=0xFF)
    later = one(3, alu_op=ALU_MOVI, alu_dst=reg(3, 5), alu_mask=0xFF)
    assert min_distance(copy, later, 4) == 3


def test_mac_slot_after_two_read_cycles():
    wide = one(0, mac_op=MAC_MACZ, mac_src_a=1, mac_src_b=5, mac_mask=0xFF)
    narrow = one(1, mac_op=MAC_MACZ, mac_src_a=reg(1, 1), mac_src_b=reg(1, 2), mac_mask=0xFF)
    assert read_cycles(wide) == 2
    assert min_distance(wide, narrow, 4) == 3
    assert min_distance(narrow, narrow, 4) == 2
    assert min_distance(narrow, narrow, 8) == 1


# ---------------------------------------------------------------- program order around a product
def rounded_product(a, b):
    def signed(value):
        return value - 0x10000 if value & 0x8000 else value
    return max(-0x8000, min(0x7FFF, (signed(a) * signed(b) + 0x4000) >> 15)) & 0xFFFF


def test_product_overtaken_by_newer_writes():
    rng = random.Random(9)
    values = {r: [rng.getrandbits(16) for _ in range(8)] for r in (1, 2, 5, 7, 13)}
    beat = [rng.getrandbits(16) for _ in range(8)]

    # a stream-in write after a product of the same register wins
    model = VexecModel()
    for r, lanes in values.items():
        model.write_register(0, r, vector_of(lanes))
    model.push_beat(vector_of(beat))
    model.transfer(one(0, mac_op=MAC_MUL, mac_dst=5, mac_src_a=1, mac_src_b=2, mac_mask=0xFF))
    model.transfer(one(0, sin_en=1, sin_dst=5, sin_mask=0xFF))
    model.transfer(one(0, alu_op=ALU_ADD, alu_dst=6, alu_src_a=5, alu_src_b=7, alu_mask=0xFF))
    assert lanes_of(model.register(0, 6)) == [(s + v) & 0xFFFF for s, v in zip(beat, values[7])]

    # MAC, ALU and stream-in writes of one register in one bundle, lane by lane
    model = VexecModel()
    for r, lanes in values.items():
        model.write_register(0, r, vector_of(lanes))
    model.push_beat(vector_of(beat))
    model.transfer(one(0, mac_op=MAC_MUL, mac_dst=5, mac_src_a=1, mac_src_b=2, mac_mask=0xFF,
                       alu_op=ALU_MOVI, alu_dst=5, alu_imm=0x1234, alu_mask=0x0F,
                       sin_en=1, sin_dst=5, sin_mask=0x03))
    products = [rounded_product(a, b) for a, b in zip(values[1], values[2])]
    assert lanes_of(model.register(0, 5)) == beat[:2] + [0x1234] * 2 + products[4:]

    # a masked product keeps the other lanes
    model = VexecModel()
    for r, lanes in values.items():
        model.write_register(0, r, vector_of(lanes))
    model.transfer(one(0, mac_op=MAC_MUL, mac_dst=5, mac_src_a=1, mac_src_b=2, mac_mask=0x0F))
    assert lanes_of(model.register(0, 5)) == products[:4] + values[5][4:]

    # a second product between the first and its reader changes nothing
    model = VexecModel()
    for r, lanes in values.items():
        model.write_register(0, r, vector_of(lanes))
    model.transfer(one(0, mac_op=MAC_MUL, mac_dst=5, mac_src_a=1, mac_src_b=2, mac_mask=0xFF))
    model.transfer(one(0, mac_op=MAC_MUL, mac_dst=9, mac_src_a=7, mac_src_b=13, mac_mask=0xFF))
    model.transfer(one(0, alu_op=ALU_ADD, alu_dst=6, alu_src_a=5, alu_src_b=13, alu_mask=0xFF))
    assert lanes_of(model.register(0, 6)) == [(p + v) & 0xFFFF for p, v in zip(products, values[13])]
    assert read_cycles(one(0, alu_op=ALU_ADD, alu_src_a=5, alu_src_b=13)) == 2


def test_parity_of_a_replaced_bad_row():
    def run(mask, fillers):
        model = VexecModel(bypass_bundles=5)
        for r in (1, 2, 7):
            model.write_register(0, r, splat(3))
        model.ring_write(ADDR_PARITY_INJECT, 0x1)
        model.transfer(one(0, alu_op=ALU_MOVI, alu_dst=5, alu_imm=0x0101, alu_mask=0xFF))
        model.ring_write(ADDR_PARITY_INJECT, 0)
        for _ in range(8):
            model.transfer(one(1, alu_op=ALU_MOVI, alu_dst=reg(1, 9), alu_mask=0xFF))
        model.transfer(one(0, mac_op=MAC_MUL, mac_dst=5, mac_src_a=1, mac_src_b=2, mac_mask=mask))
        for _ in range(fillers):
            model.transfer(one(1, alu_op=ALU_MOVI, alu_dst=reg(1, 9), alu_mask=0xFF))
        model.transfer(one(0, alu_op=ALU_ADD, alu_dst=6, alu_src_a=5, alu_src_b=7, alu_mask=0xFF))
        return model.parity_status()

    assert run(0xFF, 1) == 0 and run(0xFF, 2) == 0 and run(0xFF, 12) == 0
    assert run(0xFE, 1) == 1 << 1


def test_copies_into_own_writes_of_one_bank():
    def bundle(own_register, targets):
        mac_dst, alu_dst, sin_dst = (4, 4, 4) if own_register else (4, 8, 12)
        return {1: dict(valid=1, mac_op=MAC_MUL, mac_dst=mac_dst, mac_src_a=reg(1, 1), mac_src_b=reg(1, 2),
                        mac_mask=0xFF, alu_op=ALU_MOVI, alu_dst=reg(1, alu_dst), alu_mask=0x0F,
                        sin_en=1, sin_dst=sin_dst, sin_mask=0x03),
                0: dict(valid=1, alu_op=ALU_ADD, alu_dst=reg(1, targets[0]), alu_src_a=reg(0, 5),
                        alu_src_b=reg(0, 6), alu_mask=0xFF),
                2: dict(valid=1, alu_op=ALU_ADDI, alu_dst=reg(1, targets[1]), alu_src_a=reg(2, 5), alu_mask=0xFF),
                3: dict(valid=1, alu_op=ALU_SUB, alu_dst=reg(1, targets[2]), alu_src_a=reg(3, 5),
                        alu_src_b=reg(3, 6), alu_mask=0xFF)}

    # copies take waits 0 to 2 in other banks, 1 to 3 in the bank of the own writes
    for lanes in (8, 4):
        schedule = Schedule(lanes)
        schedule.issue(bundle(False, (1, 2, 3)))
        assert sorted(cycle for cluster, cycle in schedule.switch_port) == [6, 7, 8]
        schedule = Schedule(lanes)
        schedule.issue(bundle(False, (16, 20, 0)))
        assert sorted(cycle for cluster, cycle in schedule.switch_port) == [7, 8, 9]

    # one register written by all three slots: at four lanes the own writes take
    # W+1 to W+3, and three copies into that bank take waits 2 to 4
    for targets in ((16, 20, 0), (4, 4, 4)):
        schedule = Schedule(8)
        assert schedule.issue(bundle(True, targets)) == 0
        assert sorted(cycle for cluster, cycle in schedule.switch_port) == [7, 8, 9]
        schedule = Schedule(4)
        assert schedule.issue(bundle(True, targets)) == 0
        assert sorted(cycle for cluster, cycle in schedule.switch_port) == [8, 9, 10]
        assert sorted(cycle for cluster, bank, cycle in schedule.bank_port if cluster == 1) == [7, 8, 9, 10, 11, 12]


def test_three_copies_behind_one_register_written_three_times():
    # cluster 0 writes r20 from its MAC, ALU and stream-in slots, and clusters 1
    # to 3 copy into r28, r32 and r36 of cluster 0, all in bank 0
    bundle = {0: dict(valid=1, mac_op=MAC_MULLO, mac_dst=20, mac_src_a=1, mac_src_b=2, mac_mask=0xFF,
                      alu_op=ALU_MOVI, alu_dst=20, alu_imm=0x1111, alu_mask=0xFF,
                      sin_en=1, sin_dst=20, sin_mask=0xFF)}
    for k, target in ((1, 28), (2, 32), (3, 36)):
        bundle[k] = dict(valid=1, alu_op=ALU_MOVI, alu_dst=reg(0, target), alu_imm=0x1000 * k, alu_mask=0xFF)
    for lanes, waits in ((8, [1, 2, 3]), (4, [2, 3, 4])):
        schedule = Schedule(lanes)
        assert schedule.issue(bundle) == 0
        assert sorted(cycle - 6 for cluster, cycle in schedule.switch_port) == waits
        model = VexecModel(mac_lanes=lanes)
        model.write_register(0, 1, splat(3))
        model.write_register(0, 2, splat(5))
        model.push_beat(splat(0xBEEF))
        model.transfer(bundle)
        assert model.register(0, 20) == splat(0xBEEF)
        assert [model.register(0, r) for r in (28, 32, 36)] == [splat(0x1000 * k) for k in (1, 2, 3)]

    # with waits of at most 3 it would never issue at four lanes
    schedule = Schedule(4)
    schedule.max_copy_wait = 3
    try:
        schedule.issue(bundle)
    except ModelError:
        return
    raise AssertionError("the bundle issues at four lanes with waits of at most 3")


# ---------------------------------------------------------------- every bundle issues
# Register choices: two of bank 0 and one of bank 1 for the own slots, three
# of bank 0 and one of bank 1 for copies. A copy may also carry lane mask 0.
OWN_CHOICES = (None, 4, 8, 5)
COPY_CHOICES = (None, 4, 8, 12, 5, "empty")


def sweep_bundles():
    """Own writes of cluster 0 and copies from clusters 1 to 3 into it, every combination."""
    for mac_dst in OWN_CHOICES:
        for alu_dst in OWN_CHOICES:
            for sin_dst in OWN_CHOICES:
                own = dict(valid=1)
                if mac_dst is not None:
                    own.update(mac_op=MAC_MULLO, mac_dst=mac_dst, mac_src_a=1, mac_src_b=2, mac_mask=0xFF)
                if alu_dst is not None:
                    own.update(alu_op=ALU_MOVI, alu_dst=alu_dst, alu_mask=0xFF)
                if sin_dst is not None:
                    own.update(sin_en=1, sin_dst=sin_dst, sin_mask=0xFF)
                for targets in product(COPY_CHOICES, repeat=3):
                    bundle = {0: own}
                    for k, target in enumerate(targets, 1):
                        if target is not None:
                            number = 16 if target == "empty" else target
                            mask = 0 if target == "empty" else 0xFF
                            bundle[k] = dict(valid=1, alu_op=ALU_MOVI, alu_dst=reg(0, number), alu_mask=mask)
                    yield normalize(bundle)


def unplaced(lanes, max_copy_wait=None):
    """Bundles of the sweep that find no place at some read count from empty tables."""
    schedule = Schedule(lanes)
    if max_copy_wait is not None:
        schedule.max_copy_wait = max_copy_wait
    return [(reads, slots) for slots in sweep_bundles() for reads in range(1, 5)
            if schedule._place(slots, 0, reads) is None]


def random_bundle(rng):
    """Random fields in every cluster, registers mostly from four rows of few banks."""
    bundle = []
    for k in range(4):
        def number():
            return rng.choice([0, 4, 8, 12, 1, 2]) if rng.random() < 0.8 else rng.randrange(128)

        def source():
            return reg(k if rng.random() < 0.8 else rng.randrange(4), number())
        bundle.append(dict(valid=int(rng.random() < 0.9), mac_op=rng.randrange(8), mac_dst=number(),
                           mac_src_a=source(), mac_src_b=source(), mac_mask=rng.choice([0, 0xFF, 0x0F]),
                           alu_op=rng.randrange(16), alu_dst=reg(rng.choice([k, k, rng.randrange(4)]), number()),
                           alu_src_a=source(), alu_src_b=source(), alu_mask=rng.choice([0, 0xFF, 0xF0]),
                           sin_en=rng.randrange(2), sin_dst=number(), sin_mask=rng.choice([0, 0xFF, 0x03])))
    return bundle


def test_every_bundle_issues():
    for lanes in (8, 4):
        misses = unplaced(lanes)
        assert not misses, f"{len(misses)} never issue at {lanes} lanes, such as {misses[0]}"

    # A wait of at most 3 at four lanes must show up in the sweep, and only for
    # three copies into a cluster whose three own slots write one register.
    misses = unplaced(4, max_copy_wait=3)
    assert len({reads for reads, _ in misses}) == 4
    for reads, slots in misses:
        own = slots[0]
        assert own["mac_op"] and own["alu_op"] and own["sin_en"]
        assert own["mac_dst"] == own["alu_dst"] == own["sin_dst"]
        assert all(slots[k]["valid"] for k in (1, 2, 3))

    # whole random bundles, each issued from empty tables
    rng = random.Random(7)
    for lanes in (8, 4):
        for _ in range(4000):
            Schedule(lanes).issue(random_bundle(rng))


TESTS = [value for name, value in sorted(globals().items()) if name.startswith("test_")]

if __name__ == "__main__":
    for test in TESTS:
        test()
        print(f"PASS {test.__name__}")
    print(f"{len(TESTS)} tests passed")
    sys.exit(0)
