import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import dce_model as model


def block_of(*elements):
    return list(elements) + [0] * (32 - len(elements))


# QUANTIZER

def test_zero_block():
    assert model.quantize_block(block_of(0x0000, 0x8000)) == (0x00, [0x00, 0x80] + [0x00] * 30)


def test_exponent_field_7():
    # 2^-120 with the smallest scale 2^-127 is 2^7
    scale, codes = model.quantize_block(block_of(0x0380))
    assert scale == 0x00
    assert codes[0] == 0x70


def test_exponent_field_8():
    scale, codes = model.quantize_block(block_of(0x0400, 0x0470, 0x8380))
    assert scale == 0x00
    assert codes[:3] == [0x78, 0x7E, 0xF0]


def test_infinity_and_nan():
    for special in (0x7F80, 0xFF80, 0x7FC1, 0xFFFF):
        assert model.quantize_block(block_of(0x3F80, special)) == (0xFF, [0x7F] * 32)


def test_all_subnormal_block():
    block = [0x0001, 0x8040, 0x007F] * 10 + [0x0002, 0x8001]
    scale, codes = model.quantize_block(block)
    assert scale == 0x00
    assert codes == [0x00, 0x80, 0x00] * 10 + [0x00, 0x80]


def test_maximum_clips():
    # 1.875 and 1.9375 give 480 and 496 at scale 2^-8, both clip to 448
    for maximum in (0x3FF0, 0x3FF8, 0xBFF0):
        scale, codes = model.quantize_block(block_of(maximum, 0x3F80, 0x3F00))
        assert scale == 127 - 8
        assert codes[0] == (0x7E | (maximum >> 8 & 0x80))
        assert codes[1:3] == [0x78, 0x70]


def test_maximum_below_clip():
    # 1.75 times the scale step is exactly 448, 1.8125 ties down to it
    assert model.quantize_block(block_of(0x3FE0))[1][0] == 0x7E
    assert model.quantize_block(block_of(0x3FE8))[1][0] == 0x7E
    assert model.quantize_block(block_of(0x3FF0, 0x3F60))[1][1] == 0x76


def test_nearest_even_and_underflow():
    scale, codes = model.quantize_block(block_of(0x3F80, 0x3F88, 0x3F98, 0x3800, 0x3700, 0x3680, 0x36C0, 0xB680))
    assert scale == 119
    assert codes == [0x78, 0x78, 0x7A, 0x04, 0x01, 0x00, 0x01, 0x80] + [0x00] * 24


def test_subnormal_rounds_up_to_normal():
    # 1.9375 * 2^-7 is 7.75 subnormal steps, which rounds to 8, the smallest normal
    scale, codes = model.quantize_block(block_of(0x3F80, 0x3878))
    assert scale == 119
    assert codes[1] == 0x08


# FP32 ARITHMETIC

def test_products():
    assert model.bf16_multiply(0x3F80, 0x4000) == 0x40000000
    assert model.bf16_multiply(0x3FC0, 0x3FC0) == 0x40100000
    assert model.bf16_multiply(0x7F00, 0x4000) == 0x7F800000
    assert model.bf16_multiply(0xFF00, 0x4000) == 0xFF800000
    assert model.bf16_multiply(0x0080, 0x3F00) == 0x00000000
    assert model.bf16_multiply(0x8080, 0x3F00) == 0x80000000
    assert model.bf16_multiply(0x0001, 0x3F80) == 0x00000000
    assert model.bf16_multiply(0x8001, 0x3F80) == 0x80000000


def test_product_special_values():
    assert model.bf16_multiply(0x0001, 0x7F80) == model.FP32_NAN
    assert model.bf16_multiply(0x0000, 0xFF80) == model.FP32_NAN
    assert model.bf16_multiply(0x7F80, 0xBF80) == 0xFF800000
    assert model.bf16_multiply(0x7FC1, 0x0000) == model.FP32_NAN
    assert model.bf16_multiply(0xFFFF, 0x3F80) == model.FP32_NAN


def test_sums():
    assert model.fp32_add(0x00000000, 0x80000000) == 0x00000000
    assert model.fp32_add(0x80000000, 0x80000000) == 0x80000000
    assert model.fp32_add(0x3F800000, 0xBF800000) == 0x00000000
    assert model.fp32_add(0x7F800000, 0xFF800000) == model.FP32_NAN
    assert model.fp32_add(0x7F800000, 0x7F800000) == 0x7F800000
    assert model.fp32_add(0x7FC00001, 0x3F800000) == model.FP32_NAN


def test_sum_overflow():
    # half an ulp above the largest finite value ties to even, which is infinity
    assert model.fp32_add(0x7F7FFFFF, 0x73000000) == 0x7F800000
    assert model.fp32_add(0x7F7FFFFF, 0x72800000) == 0x7F7FFFFF
    assert model.fp32_add(0xFF7FFFFF, 0xFF000000) == 0xFF800000


def test_sum_flushes_subnormal():
    assert model.fp32_add(0x00C00000, 0x80800000) == 0x00000000
    assert model.fp32_add(0x80C00000, 0x00800000) == 0x80000000
    assert model.fp32_add(0x00400000, 0x3F800000) == 0x3F800000


def test_sum_nearest_even():
    assert model.fp32_add(0x3F800000, 0x33800000) == 0x3F800000
    assert model.fp32_add(0x3F800001, 0x33800000) == 0x3F800002
    assert model.fp32_add(0x3F800000, 0x33800001) == 0x3F800001
    assert model.fp32_add(0x4B800000, 0xBF800000) == 0x4B7FFFFF


def test_bf16_rounding():
    assert model.bf16_round(0x3F808000) == 0x3F80
    assert model.bf16_round(0x3F818000) == 0x3F82
    assert model.bf16_round(0x3F808001) == 0x3F81
    assert model.bf16_round(0x7F7FFFFF) == 0x7F80
    assert model.bf16_round(0xFF7FFFFF) == 0xFF80
    assert model.bf16_round(0x7FC00001) == 0x7FC0
    assert model.bf16_round(0xFFFFFFFF) == 0x7FC0
    assert model.bf16_round(0x80000000) == 0x8000


# HEADER BUILDER AND DISPATCH

def test_mask_and_count():
    identity = list(range(32))
    assert model.expert_mask(identity, [1, 1, 5, 30]) == (1 << 1) | (1 << 5) | (1 << 30)
    joined = identity[:]
    joined[7] = 2
    assert model.expert_mask(joined, [2, 7, 9, 10]) == (1 << 2) | (1 << 9) | (1 << 10)


def test_dispatch_rounds():
    dispatch = model.Dispatch(list(range(32)), device=3, active_devices=0x03)
    route = 1 | (2 << 5) | (3 << 10) | (2 << 15) | (9 << 20)
    messages = [dispatch.accept(0, route | (beat << 25)) for beat in range(4)]
    header = messages[0][0]
    assert header & 3 == 0
    assert (header >> 2) & 0xFFFFFFFF == 0b1110
    assert (header >> 34) & 0x1F == 9
    assert (header >> 43) & 3 == 2
    assert (header >> 45) & 7 == 3
    for beat in range(4):
        dispatch.accept(0, route | (beat << 25))
    third = [dispatch.accept(0, route | (beat << 25)) for beat in range(4)]
    assert third == [None] * 4
    assert dispatch.errors == 4
    marker = dispatch.accept(0, 1 << 27)
    assert marker == (1 | (3 << 45), 0, 0)
    marker = dispatch.accept(0, 1 << 27)
    assert (marker[0] >> 41) & 1 == 1
    assert not dispatch.can_open()
    dispatch.release(0, 0)
    assert not dispatch.can_open()
    dispatch.release(1, 0)
    assert dispatch.can_open()
    message = dispatch.accept(0, route)
    assert (message[0] >> 41) & 1 == 0
    assert (message[0] >> 42) & 1 == 0


def test_dispatch_sequence_error():
    dispatch = model.Dispatch(list(range(32)), device=0, active_devices=0x01)
    assert dispatch.accept(0, 2 << 25) is None
    assert dispatch.accept(0, 1 << 25) is None
    assert dispatch.errors == 2
    assert dispatch.accept(0, 0) is not None


# RECEIVE

def test_receive_compaction():
    receive = model.Receive(active_devices=0x05)
    for beat in range(4):
        receive.write(model.receive_header(0, 2, slot=1, beat=beat, mask=0b0101, token=4, count=2), data=beat + 20)
        receive.write(model.receive_header(0, 0, slot=0, beat=beat, mask=0b0100, token=7, count=1), data=beat)
    assert receive.write(model.receive_header(1, 0)) is None
    kind, buffer, beats = receive.write(model.receive_header(1, 2))
    assert (kind, buffer) == ("drain", 0)
    assert [data for _, _, data in beats] == [20, 21, 22, 23, 0, 1, 2, 3, 20, 21, 22, 23]
    assert beats[3][0] == model.expert_header(0, 2, 3, 4, 1, 1)
    assert beats[4][0] == model.expert_header(2, 0, 0, 7, 0, 0)
    assert receive.write(model.receive_header(0, 1, beat=0)) is None
    assert receive.errors == 1


def test_receive_protocol_errors():
    receive = model.Receive(active_devices=0x03)
    receive.write(model.receive_header(1, 1, buffer=1))
    receive.write(model.receive_header(0, 1, buffer=1, beat=0))
    receive.write(model.receive_header(3, 0))
    assert receive.errors == 2
    assert receive.write(model.receive_header(2, 5, buffer=1)) == ("release", 5, 1)


# COMBINE

def test_combine_row():
    combine = model.Combine()
    ones = sum(0x3F80 << (16 * index) for index in range(16))
    finished = None
    for beat in range(8):
        for gate in (0x3F00, 0x3E80):
            finished = combine.accept(model.return_header(gate, 5, beat, 2), ones)
    assert len(finished) == 8
    assert finished[7][0] == 5 | (7 << 5)
    assert finished[0][1] == sum(0x3F40 << (16 * index) for index in range(16))


def test_combine_negative_zero_accumulator():
    # -1.5 * 2^-126 then +1.0 * 2^-126 flushes to -0, and -0 plus -0 stays -0
    combine = model.Combine()
    values = [(0x80C0, 0x3F80), (0x0080, 0x3F80), (0x8000, 0x3F80)]
    finished = None
    for data, gate in values:
        for beat in range(8):
            finished = combine.accept(model.return_header(gate, 1, beat, 3), data)
    assert finished[0][1] & 0xFFFF == 0x8000
    assert (finished[0][1] >> 16) & 0xFFFF == 0x0000


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        test()
    print(f"{len(tests)} tests passed")
