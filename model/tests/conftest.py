"""Model test paths"""

import os
import sys

import pytest

TESTS_DIR = os.path.dirname(os.path.abspath(__file__))
MODEL_DIR = os.path.dirname(TESTS_DIR)
REPO_DIR = os.path.dirname(MODEL_DIR)
CASES_DIR = os.path.join(REPO_DIR, "tests", "cases")

# Let PYTHONPATH pick the model under test, so a mutated copy can be checked
for path in (TESTS_DIR, CASES_DIR, MODEL_DIR):
    if path not in sys.path:
        sys.path.append(path)


@pytest.fixture
def report(request):
    """Print a progress line on the terminal while the test runs."""
    plugins = request.config.pluginmanager
    terminal = plugins.getplugin("terminalreporter")
    capture = plugins.getplugin("capturemanager")

    def write(message):
        if terminal is None or capture is None:
            print(message, flush=True)
            return
        with capture.global_and_fixture_disabled():
            terminal.write_line(message)

    return write
