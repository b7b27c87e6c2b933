def records_per_cycle(counted, window_cycles):
    """Throughput figure: records counted into the sketches over the window.

    counted is one value per slice (read number 10), window_cycles the N
    cycles in which all 8 lanes carried a valid record.
    """
    if window_cycles <= 0:
        raise ValueError("empty window")
    return sum(counted) / window_cycles


def workload_passes(counted, drops, window_cycles, goal=8.0):
    """The workload run's verdict: figure at least the goal and every drop counter zero."""
    figure = records_per_cycle(counted, window_cycles)
    return figure >= goal and not any(drops), figure
