import os
import signal
import subprocess


class SimulationError(Exception):
    pass


# runs a bench command in a process group of its own, so that a time-out ends the simulator too
def run(command, log, timeout):
    os.makedirs(os.path.dirname(os.path.abspath(log)), exist_ok=True)
    with open(log, "w") as handle:
        handle.write(f"# {command}\n")
        handle.flush()
        process = subprocess.Popen(command, shell=True, stdout=handle, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except BaseException as error:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            if isinstance(error, subprocess.TimeoutExpired):
                raise SimulationError(f"the simulation did not end within {timeout} s ({log})")
            raise
    if status != 0:
        raise SimulationError(f"the simulation exited with {status} ({log})")
