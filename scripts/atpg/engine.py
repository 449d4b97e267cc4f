# Interface to the compiled simulator

import ctypes
import os

import numpy

WORD = numpy.uint64


class Circuit(ctypes.Structure):
    _fields_ = [
        ("count", ctypes.c_int),
        ("op", ctypes.c_void_p),
        ("first", ctypes.c_void_p),
        ("fanin", ctypes.c_void_p),
        ("out_first", ctypes.c_void_p),
        ("fanout", ctypes.c_void_p),
        ("level", ctypes.c_void_p),
        ("levels", ctypes.c_int),
        ("observed", ctypes.c_void_p),
    ]


def pointer(array):
    return array.ctypes.data_as(ctypes.c_void_p)


class Engine:
    def __init__(self, library, model, observed_nodes, threads):
        self.lib = ctypes.CDLL(os.path.abspath(library))
        self.threads = threads
        count = len(model.op)
        self.count = count
        self.op = numpy.array(model.op, dtype=numpy.int8)
        sizes = numpy.array([len(f) for f in model.fanin], dtype=numpy.int32)
        if sizes.max() > 16:
            raise ValueError("a node has more than 16 inputs")
        self.first = numpy.zeros(count + 1, dtype=numpy.int32)
        self.first[1:] = numpy.cumsum(sizes)
        self.fanin = numpy.array([source for fanin in model.fanin for source in fanin], dtype=numpy.int32)
        fanouts = [[] for _ in range(count)]
        for node, fanin in enumerate(model.fanin):
            for source in fanin:
                fanouts[source].append(node)
        self.fanouts = fanouts
        out_sizes = numpy.array([len(f) for f in fanouts], dtype=numpy.int32)
        self.out_first = numpy.zeros(count + 1, dtype=numpy.int32)
        self.out_first[1:] = numpy.cumsum(out_sizes)
        self.fanout = numpy.array([target for targets in fanouts for target in targets], dtype=numpy.int32)
        level = numpy.zeros(count, dtype=numpy.int32)
        for node in range(count):
            if model.fanin[node]:
                level[node] = 1 + max(level[source] for source in model.fanin[node])
        self.level = level
        self.observed = numpy.full(count, -1, dtype=numpy.int32)
        for index, node in enumerate(observed_nodes):
            if self.observed[node] >= 0:
                raise ValueError(f"node {node} is observed twice")
            self.observed[node] = index
        self.circuit = Circuit(count, pointer(self.op), pointer(self.first), pointer(self.fanin),
                               pointer(self.out_first), pointer(self.fanout), pointer(self.level),
                               int(level.max()), pointer(self.observed))

    def simulate(self, one, zero):
        self.lib.simulate(ctypes.byref(self.circuit), pointer(one), pointer(zero))

    def fault_simulate(self, one, zero, sites, stuck):
        faults = len(sites)
        sites = numpy.ascontiguousarray(sites, dtype=numpy.int32)
        stuck = numpy.ascontiguousarray(stuck, dtype=numpy.int32)
        detected = numpy.zeros(faults, dtype=WORD)
        where = numpy.zeros(faults, dtype=numpy.int32)
        value = numpy.zeros(faults, dtype=numpy.int32)
        self.lib.fault_simulate(ctypes.byref(self.circuit), pointer(one), pointer(zero), ctypes.c_int(faults),
                                pointer(sites), pointer(stuck), pointer(detected), pointer(where), pointer(value),
                                ctypes.c_int(self.threads))
        return detected, where, value

    def sequence_simulate(self, input_nodes, input_values, fill, unloads, state_nodes, capture_nodes, start_value,
                          strobe_nodes, strobe_cycles, roots, barrier, extras, sites, stuck):
        cycles = input_values.shape[0]
        input_nodes = numpy.ascontiguousarray(input_nodes, dtype=numpy.int32)
        input_values = numpy.ascontiguousarray(input_values, dtype=numpy.int8)
        fill = numpy.ascontiguousarray(fill, dtype=numpy.int8)
        unloads = numpy.ascontiguousarray(unloads, dtype=numpy.int32)
        state_nodes = numpy.ascontiguousarray(state_nodes, dtype=numpy.int32)
        capture_nodes = numpy.ascontiguousarray(capture_nodes, dtype=numpy.int32)
        strobe_nodes = numpy.ascontiguousarray(strobe_nodes, dtype=numpy.int32)
        strobe_cycles = numpy.ascontiguousarray(strobe_cycles, dtype=numpy.int8)
        sites = numpy.ascontiguousarray(sites, dtype=numpy.int32)
        stuck = numpy.ascontiguousarray(stuck, dtype=numpy.int32)
        roots = numpy.ascontiguousarray(roots, dtype=numpy.int32)
        barrier = numpy.ascontiguousarray(barrier, dtype=numpy.int8)
        extra_first = numpy.zeros(len(sites) + 1, dtype=numpy.int32)
        extra_first[1:] = numpy.cumsum([len(e) for e in extras])
        extra_node = numpy.array([n for e in extras for n in e] or [0], dtype=numpy.int32)
        detected = numpy.zeros(len(sites), dtype=numpy.int32)
        where = numpy.zeros(len(sites), dtype=numpy.int32)
        self.lib.sequence_simulate(ctypes.byref(self.circuit), ctypes.c_int(cycles), ctypes.c_int(len(input_nodes)),
                                   pointer(input_nodes), pointer(input_values), pointer(fill), pointer(unloads),
                                   ctypes.c_int(len(state_nodes)),
                                   pointer(state_nodes), pointer(capture_nodes), ctypes.c_int(start_value),
                                   ctypes.c_int(len(strobe_nodes)), pointer(strobe_nodes), pointer(strobe_cycles),
                                   ctypes.c_int(len(roots)), pointer(roots), pointer(barrier),
                                   pointer(extra_first), pointer(extra_node),
                                   ctypes.c_int(len(sites)), pointer(sites), pointer(stuck), pointer(detected),
                                   pointer(where), ctypes.c_int(self.threads))
        return detected, where
