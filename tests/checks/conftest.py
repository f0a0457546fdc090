import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]


@pytest.fixture
def make_check(tmp_path):
    """Run a check's make target with its build and report folders in the test's own folder."""
    def run(target, **variables):
        settings = [f"CHECK_BUILD={tmp_path / 'build'}", f"REPORT_DIR={tmp_path / 'reports'}"]
        settings += [f"{name}={value}" for name, value in variables.items()]
        return subprocess.run(["make", "-C", str(ROOT), "--no-print-directory", target, *settings],
                              capture_output=True, text=True, timeout=300)
    return run
