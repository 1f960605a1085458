import tomllib
from pathlib import Path


class LimitsError(Exception):
    pass


# Clocks and port budgets of the function mode
def function_mode(path):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    timing = limits.get("timing", {})
    clocks = {}
    for clock in timing.get("clock", []):
        if "func" in clock.get("modes", []):
            hold, setup = clock["uncertainty_ns"]
            clocks[clock["name"]] = {"period": clock["period_ns"], "hold": hold, "setup": setup}
    ports = []
    for port in timing.get("port", []):
        if "func" in port.get("modes", []):
            ports.append({"name": port["name"], "input": port.get("input_ns"), "output": port.get("output_ns"),
                          "driver": port.get("driver"), "load": port.get("load_ff", 0) / 1000.0})
    if not clocks or not ports:
        raise LimitsError(f"{Path(path)} gives no clock or no port budget of the function mode")
    return clocks, ports
