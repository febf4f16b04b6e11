import os
import subprocess
import sys

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "tools"))
sys.path.insert(0, HERE)

JUDGE = os.path.join(ROOT, "build", "model_cc", "judge")


@pytest.fixture(scope="session")
def judge():
    subprocess.run(["make", "-s", "-C", os.path.join(ROOT, "model")], check=True)
    if not os.access(JUDGE, os.X_OK):
        pytest.fail(f"judge not built at {JUDGE}")

    def run(stimulus_path, trace_path):
        result = subprocess.run([JUDGE, stimulus_path, trace_path], capture_output=True, text=True)
        return result.returncode, result.stdout + result.stderr

    return run


@pytest.fixture
def scratch(tmp_path):
    return tmp_path
