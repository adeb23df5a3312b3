import os
import signal
import subprocess
import sys
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SIMULATE = ROOT / "tools" / "sim.sh"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
KIT_MODELS = [
    KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v",
    KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    KIT / "sg13g2_io/verilog/sg13g2_io.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v",
]


class Failure(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Failure(f"{path} is missing or empty")
    return path


def run(command, log, timeout_s):
    with open(log, "w") as out:
        process = subprocess.Popen([str(part) for part in command], stdout=out, stderr=subprocess.STDOUT,
                                   stdin=subprocess.DEVNULL, cwd=ROOT, start_new_session=True)
        try:
            return process.wait(timeout=timeout_s)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise Failure(f"{Path(command[0]).name} did not end within {timeout_s} s, see {log}")


# the kit's SRAM models hold their behaviour under FUNCTIONAL
def simulate(top, files, work, plusargs, timeout_s):
    work.mkdir(parents=True, exist_ok=True)
    file_list = work / "files.f"
    file_list.write_text("+define+FUNCTIONAL\n" + "".join(f"{need(path).resolve()}\n" for path in files))
    log = work / "sim.log"
    code = run([SIMULATE, top, file_list] + plusargs, log, timeout_s)
    return code, log.read_text(errors="replace").splitlines(), log


def main(name, check):
    try:
        check()
    except Failure as failure:
        print(f"{name}: FAIL: {failure}")
        sys.exit(1)
    except Exception as error:
        traceback.print_exc()
        print(f"{name}: FAIL: crashed ({type(error).__name__}: {error})")
        sys.exit(1)
