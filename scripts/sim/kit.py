"""Kit models for the Icarus simulations"""

import os
import pathlib
import subprocess
import threading


def kit_path(*parts):
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise FileNotFoundError("PDK_ROOT is not set")
    path = pathlib.Path(root, "sky130A", "libs.ref", *parts)
    if not path.is_file():
        raise FileNotFoundError(f"missing kit file {path}")
    return path


def cell_models():
    folder = ("sky130_fd_sc_hd", "verilog")
    return [kit_path(*folder, "primitives.v"), kit_path(*folder, "sky130_fd_sc_hd.v")]


def cell_pin_files():
    return [kit_path("sky130_fd_sc_hd", "verilog", "sky130_fd_sc_hd__blackbox.v"), sram_source()]


def sram_source():
    return kit_path("sky130_sram_macros", "verilog", "sky130_sram_2kbyte_1rw1r_32x512_8.v")


def sram_model(folder):
    """Run-time copy of the SRAM model that Icarus can elaborate"""
    # Declare the memory array ahead of the read blocks, because Icarus cannot bind a
    # memory word that a $display names before the array is declared.
    lines = sram_source().read_text().splitlines(keepends=True)
    declaration = [line for line in lines if line.lstrip().startswith("reg [DATA_WIDTH-1:0]")
                   and " mem " in line]
    if len(declaration) != 1:
        raise RuntimeError("SRAM model: memory declaration not found, the Icarus copy cannot be made")
    lines.remove(declaration[0])
    first_block = next(index for index, line in enumerate(lines) if line.lstrip().startswith("always"))
    lines.insert(first_block, declaration[0])
    folder.mkdir(parents=True, exist_ok=True)
    copy = folder / "sky130_sram_2kbyte_1rw1r_32x512_8.v"
    copy.write_text("".join(lines))
    return copy


def run_logged(command, log, timeout, progress=None):
    """Run a command into a log file, echoing the lines that match progress, and return its exit status, or None
    on a time-out"""
    timed_out = threading.Event()
    with open(log, "w") as handle:
        handle.write(" ".join(str(part) for part in command) + "\n")
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   errors="replace")
        timer = threading.Timer(timeout, lambda: (timed_out.set(), process.kill()))
        timer.start()
        for line in process.stdout:
            handle.write(line)
            if progress and progress.match(line):
                print(line.rstrip())
        status = process.wait()
        timer.cancel()
    return None if timed_out.is_set() else status
