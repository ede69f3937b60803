# ============================================================================
# test_model.py : hand-worked checks of the reference model
# ============================================================================

import os
import random
import shutil
import subprocess
import sys

import pytest

# Each check was seen to fail on a wrong model in a scratch copy: the last
# mask with its low bit flipped, next_epoch giving 0 after 255, the page row
# taken as entry mod 8, hash lane 3 folded by (bucket0 + bucket1) mod 3,
# hash lane 3 folded with four lanes too, the stash case made for three
# lanes in both folders, one edited line of a case file, HASH_SEED refused
# in the write-back, WRITE_BUSY at bit 5 and an ERROR clear of bits 5:0 only.

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model.cases import LANE_COUNTS, check as cases_up_to_date, CASE_FOLDER, lane_folder
from model.keysearch import distinct_random_keys
from model.nene_model import (
    ERROR_COMMAND_BUSY, ERROR_REGION_FULL, ERROR_STREAM_KEEP, ERROR_WRITE_BUSY, LANES, PHASES,
    RegisterFile, Tile, entry_location, fold_lane, hash_fields, hash_key, key_lane, make_pair,
    next_epoch, pack_beat, partition_phase, register_map, result_beats, seed_addend,
    write_refused,
)


# ----------------------------------------------------------------------------
# Hash
# ----------------------------------------------------------------------------

def test_hash_of_key_one():
    # Key 1 with seed 0 selects bit 0 of every mask
    expected_bits = [1, 0, 1, 0, 1, 1, 1, 0, 1, 1, 0, 1, 1, 1, 0, 0, 1, 1, 1, 0, 1, 1]
    expected = sum(bit << index for index, bit in enumerate(expected_bits))
    assert hash_key(1, 0) == expected
    assert hash_key(0, 0) == 0


def test_seed_is_added_with_its_low_bytes_repeated():
    assert seed_addend(0x01000001) == 0x000001_01000001
    assert seed_addend(0xFFFFFFFF) == 0xFFFFFF_FFFFFFFF
    assert hash_key(0xFFFFDFFFFFFFF0, 0x20) == hash_key(0x10, 0)


def test_hash_fields_split():
    value = hash_key(0x0123456789ABCD, 0xDEADBEEF)
    assert hash_fields(0x0123456789ABCD, 0xDEADBEEF) == (
        value & 0xF, (value >> 4) & 0x3, (value >> 6) & 0xFF, (value >> 14) & 0xFF)


def test_hash_matches_the_rtl_package():
    """Compare 200 random hashes with nene_pkg::hash_key run by Verilator."""
    assert shutil.which("verilator"), "verilator is needed for the package comparison"
    work = os.path.join(ROOT, "build", "model", "hash_check")
    os.makedirs(work, exist_ok=True)
    generator = random.Random(11)
    keys = [0, (1 << 56) - 1] + [generator.getrandbits(56) for _ in range(198)]
    seeds = [0, 0xFFFFFFFF] + [generator.getrandbits(32) for _ in range(198)]
    with open(os.path.join(work, "keys.hex"), "w") as handle:
        handle.write("".join("%014x\n" % key for key in keys))
    with open(os.path.join(work, "seeds.hex"), "w") as handle:
        handle.write("".join("%08x\n" % seed for seed in seeds))
    with open(os.path.join(work, "hash_check.sv"), "w") as handle:
        handle.write(
            "module hash_check;\n"
            "  logic [55:0] keys [0:199];\n"
            "  logic [31:0] seeds [0:199];\n"
            "  initial begin\n"
            "    $readmemh(\"keys.hex\", keys);\n"
            "    $readmemh(\"seeds.hex\", seeds);\n"
            "    for (int i = 0; i < 200; i++) $display(\"HASH %06x\", nene_pkg::hash_key(keys[i], seeds[i]));\n"
            "    $finish;\n"
            "  end\n"
            "endmodule\n")
    subprocess.run(
        ["verilator", "--binary", "-j", "4", os.path.join(ROOT, "rtl", "nene_pkg.sv"),
         "hash_check.sv", "--top-module", "hash_check", "-Mdir", "obj"],
        cwd=work, check=True, capture_output=True)
    run = subprocess.run([os.path.join(work, "obj", "Vhash_check")], cwd=work, check=True,
                         capture_output=True, text=True)
    printed = [int(line.split()[1], 16) for line in run.stdout.splitlines()
               if line.startswith("HASH ")]
    assert printed == [hash_key(key, seed) for key, seed in zip(keys, seeds)]


# ----------------------------------------------------------------------------
# Lane mapping
# ----------------------------------------------------------------------------

def test_three_lanes_fold_hash_lane_three():
    assert LANES == 3
    assert [fold_lane(lane, 0x12, 0x34) for lane in range(4)] == [0, 1, 2, 2]
    assert fold_lane(3, 17, 200) == 1
    assert fold_lane(3, 0xA5, 0xA5) == 0
    assert fold_lane(3, 0xFF, 0x00) == 0
    assert fold_lane(3, 0x12, 0x34, lanes=4) == 3


def test_lane_pairs_with_three_and_four_lanes():
    seed = 0x5EED
    keys = distinct_random_keys(random.Random(8), seed, 60, lane=3)
    keys += distinct_random_keys(random.Random(9), seed, 10, lane=1)
    folded = [0, 0, 0]
    for key in keys:
        folded[key_lane(key, seed)] += 1
    assert sum(folded) == 70 and min(folded) > 0
    tile = Tile(seed)
    tile.run_pass(keys)
    assert tile.lane_pairs == folded + [0]
    assert sum(tile.group_counts()) == 70
    tile = Tile(seed, lanes=4)
    tile.run_pass(keys)
    assert tile.lane_pairs == [0, 10, 0, 60]


@pytest.mark.parametrize("lanes", [3, 4])
def test_lane_fold_matches_the_rtl_dealer(lanes):
    """Deal 1024 pairs through lane_dealer in Verilator."""
    assert shutil.which("verilator"), "verilator is needed for the dealer comparison"
    work = os.path.join(ROOT, "build", "model", "lane_fold%d" % lanes)
    os.makedirs(work, exist_ok=True)
    generator = random.Random(12)
    vectors = []
    for index in range(1024):
        lane = 3 if index < 768 else generator.randrange(3)
        bucket0 = index % 256 if index < 256 else generator.randrange(256)
        bucket1 = index % 256 if 256 <= index < 512 else generator.randrange(256)
        key = (index << 40) | generator.getrandbits(40)
        vectors.append((key, lane, bucket0, bucket1))
    with open(os.path.join(work, "vectors.hex"), "w") as handle:
        handle.write("".join("%014x%02x%02x%02x\n" % vector for vector in vectors))
    top = lanes - 1
    with open(os.path.join(work, "lane_fold_check.sv"), "w") as handle:
        handle.write(
            "`timescale 1ns/100ps\n"
            "module lane_fold_check;\n"
            "  logic clk = 1'b0;\n"
            "  logic rst = 1'b1;\n"
            "  logic beat_valid = 1'b0;\n"
            "  logic beat_ready;\n"
            "  logic [255:0] beat_pairs;\n"
            "  logic [7:0] hashed_lane;\n"
            "  logic [31:0] bucket0;\n"
            "  logic [31:0] bucket1;\n"
            f"  logic [{top}:0] lane_valid;\n"
            f"  logic [{top}:0][55:0] lane_key;\n"
            f"  logic [{top}:0][7:0] lane_bucket0;\n"
            f"  logic [{top}:0][7:0] lane_bucket1;\n"
            f"  logic [{top}:0] lane_queued;\n"
            "  logic idle;\n"
            "  logic [79:0] vectors [0:1023];\n"
            f"  lane_dealer #(.LANES({lanes})) dut (.clk(clk), .rst(rst), .beat_valid(beat_valid),\n"
            "    .beat_ready(beat_ready), .beat_pairs(beat_pairs), .beat_present(4'hF),\n"
            "    .hashed_lane(hashed_lane), .hashed_bucket0(bucket0), .hashed_bucket1(bucket1),\n"
            f"    .lane_valid(lane_valid), .lane_ready('1), .lane_key(lane_key),\n"
            "    .lane_bucket0(lane_bucket0), .lane_bucket1(lane_bucket1),\n"
            "    .lane_queued(lane_queued), .idle(idle));\n"
            "  always #1 clk = ~clk;\n"
            f"  always @(negedge clk) for (int lane = 0; lane < {lanes}; lane++)\n"
            "    if (!rst && lane_valid[lane]) $display(\"DEALT %014x %0d\", lane_key[lane], lane);\n"
            "  initial begin\n"
            "    logic taken;\n"
            "    $readmemh(\"vectors.hex\", vectors);\n"
            "    repeat (4) @(negedge clk);\n"
            "    rst = 1'b0;\n"
            "    for (int beat = 0; beat < 256; beat++) begin\n"
            "      for (int pair = 0; pair < 4; pair++) begin\n"
            "        beat_pairs[64*pair +: 64] = {8'h00, vectors[4*beat+pair][79:24]};\n"
            "        hashed_lane[2*pair +: 2] = vectors[4*beat+pair][17:16];\n"
            "        bucket0[8*pair +: 8] = vectors[4*beat+pair][15:8];\n"
            "        bucket1[8*pair +: 8] = vectors[4*beat+pair][7:0];\n"
            "      end\n"
            "      beat_valid = 1'b1;\n"
            "      do begin\n"
            "        #0.5 taken = beat_ready;\n"
            "        @(negedge clk);\n"
            "      end while (!taken);\n"
            "    end\n"
            "    beat_valid = 1'b0;\n"
            "    repeat (40) @(negedge clk);\n"
            "    $display(\"IDLE %0d\", idle);\n"
            "    $finish;\n"
            "  end\n"
            "endmodule\n")
    subprocess.run(
        ["verilator", "--binary", "-j", "4", "-Wno-fatal", os.path.join(ROOT, "rtl", "lane_dealer.sv"),
         "lane_fold_check.sv", "--top-module", "lane_fold_check", "-Mdir", "obj"],
        cwd=work, check=True, capture_output=True)
    run = subprocess.run([os.path.join(work, "obj", "Vlane_fold_check")], cwd=work, check=True,
                         capture_output=True, text=True)
    dealt = sorted((int(line.split()[1], 16), int(line.split()[2]))
                   for line in run.stdout.splitlines() if line.startswith("DEALT "))
    expected = sorted((key, fold_lane(lane, bucket0, bucket1, lanes=lanes))
                      for key, lane, bucket0, bucket1 in vectors)
    assert "IDLE 1" in run.stdout
    assert dealt == expected


# ----------------------------------------------------------------------------
# Partition phase
# ----------------------------------------------------------------------------

def test_page_layout():
    assert entry_location(0, 0, 0) == (0, 0)
    assert entry_location(0, 0, 5) == (1, 1)
    assert entry_location(9, 1, 6) == (6, 25)
    assert entry_location(7, 1, 31) == (3, 127)
    assert entry_location(15, 0, 30) == (6, 119)


def test_spill_pages_partial_flush_and_region_full():
    seed = 0x1234
    keys = distinct_random_keys(random.Random(3), seed, 33, partition=3)
    pairs = [make_pair(key >> 48, key, reserved=0xA5) for key in keys]
    pairs += [0] * 3
    beats = [(pack_beat(pairs[index:index + 4]), 0xFFFFFFFF) for index in range(0, 32, 4)]
    beats.append((pack_beat(pairs[32:36]), 0x000000FF))

    # Stride of two pages: both written
    result = partition_phase(beats, seed, 0x10000, 0x200)
    assert result.part_count[3] == 33
    assert result.region_flags == 0
    pages = result.pages[3]
    assert [len(page.pairs) for page in pages] == [32, 1]
    assert pages[1].address == 0x10000 + 3 * 0x200 + 0x100
    first_data, first_strobe = pages[0].beats()[0]
    assert first_data == pack_beat(keys[0:4])
    assert first_strobe == 0xFFFFFFFF
    assert pages[1].beats()[0] == (keys[32], 0x000000FF)
    assert pages[1].beats()[7] == (0, 0)

    # Stride of one page: the flushed page is dropped
    result = partition_phase(beats, seed, 0x10000, 0x100)
    assert result.part_count[3] == 32
    assert result.region_flags == 1 << 3
    assert result.error == ERROR_REGION_FULL


def test_mixed_keep_drops_the_pair():
    beats = [(pack_beat([1, 2, 3, 4]), 0xFF0F00FF)]
    result = partition_phase(beats, 0, 0, 0x1000)
    assert result.accepted_pairs == 2
    assert result.error == ERROR_STREAM_KEEP


# ----------------------------------------------------------------------------
# Aggregate phase, write-back and registers
# ----------------------------------------------------------------------------

def test_write_back_beat():
    counts = [0] * 256
    counts[9] = 5
    counts[15] = 0x12345678
    counts[255] = 1
    beats = result_beats(counts)
    assert len(beats) == 32
    assert beats[0] == 0
    assert beats[1] == (0x12345678 << 224) | (5 << 32)
    assert beats[31] == 1 << 224


def test_epoch_sequence():
    assert next_epoch(0) == (1, False)
    assert next_epoch(254) == (255, False)
    assert next_epoch(255) == (1, True)


def wrap_schedule_counts(tile, set_a, set_b):
    for pass_index in range(260):
        tile.run_pass(set_a if pass_index == 0 or pass_index >= 255 else set_b)
    return tile.group_counts()


@pytest.mark.parametrize("lanes", [3, 4])
def test_epoch_wrap_needs_the_clear(lanes):
    seed = 0x77
    set_a = [0] + distinct_random_keys(random.Random(5), seed, 7, lane=1)
    set_b = distinct_random_keys(random.Random(6), seed, 8, lane=2)
    tile = Tile(seed, lanes)
    counts = wrap_schedule_counts(tile, set_a, set_b)
    assert tile.epoch == 5
    assert counts[0] >= 6

    # Without the clear, pass 255 hits on the entries of pass 0
    broken = Tile(seed, lanes)
    for lane in broken.lanes:
        lane.clear_tables = lambda: None
    assert wrap_schedule_counts(broken, set_a, set_b) != counts


@pytest.mark.parametrize("lanes", [3, 4])
def test_stash_limit(lanes):
    # Hash lane 3 keys of one bucket pair fold into one lane of three
    seed = 0xC0DE
    keys = distinct_random_keys(random.Random(7), seed, 13, lane=3, bucket0=17, bucket1=200)
    tile = Tile(seed, lanes)
    assert not tile.run_pass(keys[:12] + keys[:12], partition=2)
    assert sum(tile.group_counts()) == 12
    assert tile.stash_flags == 0
    assert tile.lane_pairs[(17 ^ 200) % 3 if lanes == 3 else 3] == 24
    tile = Tile(seed, lanes)
    assert tile.run_pass(keys, partition=2)
    assert tile.stash_flags == 1 << 2


def test_register_reset_values():
    registers = {address: (name, reset) for address, name, _, reset, _ in register_map()}
    assert registers[0x0000] == ("ID", 0x4E454E45)
    assert registers[0x00C4][0] == "LANE_BUSY0"
    assert all(reset == 0 for address, (_, reset) in registers.items() if address)


# ----------------------------------------------------------------------------
# Writes refused while busy
# ----------------------------------------------------------------------------

# The interface specification, section 11, row by row
REFUSALS = {
    "SPILL_BASE_LO": {"partition"},
    "SPILL_BASE_HI": {"partition"},
    "SPILL_STRIDE": {"partition"},
    "AGG_PARTITION": {"pass"},
    "HASH_SEED": {"partition", "pass"},
}


def test_write_busy_refusal_table():
    assert ERROR_WRITE_BUSY == 0x40
    assert set(PHASES) == {"idle", "partition", "pass", "writeback", "reset_clear"}
    for _, name, _, _, _ in register_map():
        for phase in PHASES:
            assert write_refused(name, phase) == (phase in REFUSALS.get(name, set())), (name, phase)
    with pytest.raises(ValueError):
        write_refused("HASH_SEED", "busy")


def test_write_busy_keeps_the_value_and_clears_by_one():
    registers = RegisterFile()
    assert not registers.write(0x0038, 0x1234, "idle")
    assert registers.write(0x0038, 0x5678, "pass")
    assert registers.read(0x0038) == 0x1234
    assert registers.read(0x000C) == ERROR_WRITE_BUSY and registers.status_error()

    # Other bits and a clear of bit 6 in the next access
    registers.write(0x000C, ~ERROR_WRITE_BUSY & 0xFFFFFFFF, "pass")
    assert registers.read(0x000C) == ERROR_WRITE_BUSY
    registers.write(0x000C, ERROR_WRITE_BUSY, "pass")
    assert registers.read(0x000C) == 0 and not registers.status_error()

    # Served in the write-back and the reset clear, and at offset 2
    assert not registers.write(0x003A, 0x9ABC, "writeback")
    assert not registers.write(0x0010, 0xFFFF_FFFF, "reset_clear")
    assert registers.read(0x0038) == 0x9ABC and registers.read(0x0010) == 0xFFFF_FF00
    assert registers.read(0x000C) == 0

    # An event in the cycle of its clear stays set
    registers.write(0x000C, ERROR_COMMAND_BUSY, "idle", events=ERROR_COMMAND_BUSY)
    assert registers.read(0x000C) == ERROR_COMMAND_BUSY


def test_case_files_are_up_to_date():
    assert cases_up_to_date(CASE_FOLDER)


# ----------------------------------------------------------------------------
# Case files of both lane counts
# ----------------------------------------------------------------------------

def read_case(lanes, name):
    """Return the header and the words of a case file of one lane count."""
    with open(os.path.join(lane_folder(CASE_FOLDER, lanes), name)) as handle:
        lines = handle.read().splitlines()
    return lines[0], [int(line, 16) for line in lines[1:]]


@pytest.mark.parametrize("lanes", LANE_COUNTS)
def test_case_files_name_their_lane_count(lanes):
    for name in os.listdir(lane_folder(CASE_FOLDER, lanes)):
        header, _ = read_case(lanes, name)
        assert header == "// generated by python3 -m model.cases for %d lanes, do not edit" % lanes
    for case in ("workload", "region_full", "stream_tail"):
        assert read_case(lanes, case + "_params.hex")[1][13] == lanes
    for case in ("lane_repeat", "lane_mixed", "stash_12", "stash_13", "same_bucket",
                 "epoch_wrap_a", "epoch_wrap_b"):
        assert read_case(lanes, case + "_params.hex")[1][16] == lanes


@pytest.mark.parametrize("lanes", LANE_COUNTS)
def test_stash_cases_reach_every_lane(lanes):
    # 12 keys of one bucket pair and 16 in the rows next to it, all repeated
    _, no_overflow = read_case(lanes, "stash_12_params.hex")
    assert no_overflow[4] == 0
    assert no_overflow[5] == 28 * lanes // 4
    assert no_overflow[8:12] == [56] * lanes + [0] * (4 - lanes)
    assert no_overflow[15] == 8
    _, overflow = read_case(lanes, "stash_13_params.hex")
    assert overflow[4] == 1
    assert overflow[8:12] == [12] * (lanes - 1) + [13] + [0] * (4 - lanes)


@pytest.mark.parametrize("lanes", LANE_COUNTS)
def test_workload_lane_pairs_add_up(lanes):
    _, lane_pairs = read_case(lanes, "workload_lane_pairs.hex")
    _, params = read_case(lanes, "workload_params.hex")
    totals = [sum(lane_pairs[lane::4]) for lane in range(4)]
    assert sum(totals) == params[12]
    assert min(totals[:lanes]) > 0
    assert totals[lanes:] == [0] * (4 - lanes)

