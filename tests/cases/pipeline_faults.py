#!/usr/bin/env python3
"""Copy of the RTL with one timing fault, for the pipeline checks: pipeline_faults.py FAULT OUT_DIR"""

import pathlib
import shutil
import sys

# Each fault is a list of (file, text, replacement), and every text must occur exactly once.
FAULTS = {
    # One more register between the blend and the buffer write: valid, address and word
    "blend_stage": [
        ("obmc_blender.sv", "  logic [4:0] valid_pipe;\n", "  logic [5:0] valid_pipe;\n"),
        ("obmc_blender.sv", "valid_pipe <= {valid_pipe[3:0], bl_valid};", "valid_pipe <= {valid_pipe[4:0], bl_valid};"),
        ("obmc_blender.sv", "  logic [4:0][10:0] address_pipe;\n", "  logic [5:0][10:0] address_pipe;\n"),
        ("obmc_blender.sv", "address_pipe <= {address_pipe[3:0], ", "address_pipe <= {address_pipe[4:0], "),
        ("obmc_blender.sv", "assign hw_valid = valid_pipe[4];", "assign hw_valid = valid_pipe[5];"),
        ("obmc_blender.sv", "= address_pipe[4];", "= address_pipe[5];"),
        ("obmc_blender.sv", "  logic [7:0][9:0] word_q;\n",
         "  logic [7:0][9:0] word_q;\n  logic [7:0][9:0] word_late;\n\n"
         "  always_ff @(posedge clk) begin\n    word_late <= word_q;\n  end\n"),
        ("obmc_blender.sv", "{6'd0, word_q[sample]}", "{6'd0, word_late[sample]}"),
    ],
    # The lookup answer (hit, miss and way) registered a second time, so it is valid in c + 2
    "lookup_late": [
        ("obmc_refcache.sv", "  logic allocate;\n",
         "  logic allocate;\n  logic late_hit;\n  logic late_miss;\n  logic [1:0] late_way;\n"),
        ("obmc_refcache.sv", "      lk_hit <= 1'b0;\n      lk_miss <= 1'b0;\n",
         "      lk_hit <= 1'b0;\n      lk_miss <= 1'b0;\n      late_hit <= 1'b0;\n      late_miss <= 1'b0;\n"),
        ("obmc_refcache.sv", "      lk_hit <= lookup_hit;\n      lk_miss <= allocate;\n",
         "      late_hit <= lookup_hit;\n      late_miss <= allocate;\n      lk_hit <= late_hit;\n      lk_miss <= late_miss;\n"),
        ("obmc_refcache.sv", "    lk_way <= lookup_hit ? hit_way : victim;\n",
         "    late_way <= lookup_hit ? hit_way : victim;\n    lk_way <= late_way;\n"),
    ],
    # Bank reads only for steps that shift a new row in, so a refresh step emits without a read
    "refresh_read": [
        ("obmc_seq_walk.sv", "rd_en[b] = issue && e[is_tag].enable[b];", "rd_en[b] = issue && is_fetch && e[is_tag].enable[b];"),
    ],
}


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in FAULTS:
        sys.exit(f"usage: pipeline_faults.py {{{'|'.join(FAULTS)}}} OUT_DIR")
    fault, out = sys.argv[1], pathlib.Path(sys.argv[2])
    root = pathlib.Path(__file__).resolve().parents[2]

    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for source in sorted((root / "rtl").glob("*.sv")):
        shutil.copy(source, out / source.name)

    for name, text, replacement in FAULTS[fault]:
        path = out / name
        content = path.read_text()
        count = content.count(text)
        if count != 1:
            sys.exit(f"pipeline_faults.py: {fault}: {name} holds {count} copies of {text.strip()!r}, expected 1")
        path.write_text(content.replace(text, replacement))
    print(f"pipeline_faults.py: {fault}: {len(FAULTS[fault])} edits in {out}")


if __name__ == "__main__":
    main()
