#!/usr/bin/env python3
# ============================================================================
# engine_vectors.py  Model vectors for the engine unit testbench
# ============================================================================

import argparse
import sys
from pathlib import Path

import numpy as np

REPOSITORY = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(REPOSITORY / "model"))
import fdc_model as model  # noqa: E402

PASSES = ["T1", "T2", "T3", "T4", "T5", "F1", "F2", "F3", "F4", "F5",
          "P", "I1", "I2", "I3", "I4", "I5"]


def write_hex(path, comment, values, digits):
    lines = [f"// {comment}"] + [f"{int(v) & ((1 << (4 * digits)) - 1):0{digits}x}" for v in values]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(
        description="Runs a case through the model and writes, for each block, "
                    "its tap beats, window, stored array after every pass, "
                    "exponents and output shift, for tests/unit/fdc_engine_tb.sv.")
    parser.add_argument("case", help="case name in tests/cases, or a case folder")
    parser.add_argument("folder", help="output folder (created)")
    parser.add_argument("--width", type=int, default=model.ENGINE_WIDTH,
                        choices=model.WIDTH_RANGE, help="ENGINE_WIDTH E")
    parser.add_argument("--blocks", type=int, default=0,
                        help="blocks to write (default all)")
    arguments = parser.parse_args()

    folder = model.resolve_case(arguments.case, model.CASES_FOLDER)
    samples, beats = model.read_case(folder)
    table = model.twiddle_table()
    result = model.run_stream(samples, beats, arguments.width, table)
    sets, _ = model.frame_taps(beats)
    count = len(result.blocks)
    if arguments.blocks:
        count = min(count, arguments.blocks)

    target = Path(arguments.folder)
    target.mkdir(parents=True, exist_ok=True)
    label = f"case {folder.name} E={arguments.width}"
    write_hex(target / "twiddle.hex", f"{label} twiddle table", table, 32)
    write_hex(target / "blocks.hex", f"{label} block count", [count], 8)

    real, imag = model.unpack_samples(samples)
    padded_real = np.concatenate((np.zeros(model.HISTORY, dtype=np.int64), real))
    padded_imag = np.concatenate((np.zeros(model.HISTORY, dtype=np.int64), imag))

    for k in range(count):
        block = result.blocks[k]
        prefix = target / f"block{k}"
        beat_words = list(sets[k].beats) + [0] * (model.BEATS_MAX - sets[k].count)
        write_hex(f"{prefix}_beats.hex", f"{label} block {k} tap beats", beat_words, 16)
        start = model.HOP * k
        write_hex(f"{prefix}_window.hex", f"{label} block {k} window",
                  model.pack_samples(padded_real[start:start + model.POINTS],
                                     padded_imag[start:start + model.POINTS]), 8)
        for record in block.records:
            write_hex(f"{prefix}_{record.name}.hex", f"{label} block {k} {record.name}",
                      model.pack_samples(record.real, record.imag), 8)
        summary = [sets[k].count] + [record.exponent for record in block.records]
        summary.append(block.output_shift)
        write_hex(f"{prefix}_summary.hex",
                  f"{label} block {k} beat count, exponents T1 to I5, D", summary, 3)
    print(f"{folder.name}: {count} blocks written to {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
