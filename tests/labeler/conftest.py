"""Labeler test fixtures"""

import os
import sys

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
if HERE not in sys.path:
    sys.path.insert(0, HERE)

import labeler_bench  # noqa: E402


def terminal_writer(config):
    terminal = config.pluginmanager.getplugin("terminalreporter")
    capture = config.pluginmanager.getplugin("capturemanager")

    def write(message):
        if terminal is None or capture is None:
            print(message, flush=True)
            return
        with capture.global_and_fixture_disabled():
            terminal.write_line(message)

    return write


@pytest.fixture
def report(request):
    """Print a progress line on the terminal while the test runs."""
    return terminal_writer(request.config)


@pytest.fixture(scope="session")
def simulators(request):
    """Build each parameter set of the testbench once per session."""
    built = {}
    write = terminal_writer(request.config)

    def get(channel=2, class_index=1):
        key = (channel, class_index)
        if key not in built:
            try:
                built[key] = labeler_bench.build(channel, class_index, report=write)
            except (RuntimeError, OSError, ValueError) as error:
                built[key] = error
        if isinstance(built[key], Exception):
            raise built[key]
        return built[key]

    return get


def pytest_configure(config):
    config.addinivalue_line("markers", "full: long sweep that runs only with FULL=1")


def pytest_collection_modifyitems(config, items):
    # Leave the long sweeps out of the default run instead of skipping them.
    if os.environ.get("FULL") == "1":
        return
    long_sweeps = [item for item in items if item.get_closest_marker("full")]
    if long_sweeps:
        config.hook.pytest_deselected(items=long_sweeps)
        items[:] = [item for item in items if not item.get_closest_marker("full")]
