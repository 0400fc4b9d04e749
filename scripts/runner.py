import os
import shlex
import signal
import subprocess


# Runs a command with its output in a log. On a time-out the whole process
# group is ended, because simulator builds leave compilers behind otherwise.
def run_logged(command, log_path, cwd=None, time_limit_s=1800):
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=cwd,
                               start_new_session=True)
    try:
        output, _ = process.communicate(timeout=time_limit_s)
        status = process.returncode
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        output, _ = process.communicate()
        status = "timeout"
    with open(log_path, "w") as log:
        log.write(" ".join(shlex.quote(word) for word in command) + "\n" + output)
    return output, status
