"""Random simulation of a flat gate netlist of the kit's cells, bit-parallel:
register outputs, macro outputs and ports are free inputs, and every other
net gets its value from the cell functions of the Liberty file."""

import re

import numpy as np

SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl|slgcp|lgcp)")


def parse_netlist(path):
    """Instances of a flat netlist: name -> (master, {pin: net})."""
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    instances = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*\{(.*?)\}\s*\)", body, re.S):
            nets = [net.strip().lstrip("\\").strip() for net in pin.group(2).split(",")]
            for index, net in enumerate(reversed(nets)):
                pins[f"{pin.group(1)}[{index}]"] = net
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^(){}\s]*)\s*\)", body):
            net = pin.group(2).strip()
            if net:
                pins[pin.group(1)] = net.lstrip("\\").strip()
        instances[name.lstrip("\\").strip()] = (master, pins)
    ports = {}
    for match in re.finditer(r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M):
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
        else:
            for bit in range(min(int(low), int(high)), max(int(low), int(high)) + 1):
                ports[f"{name}[{bit}]"] = direction
    return instances, ports


def liberty_functions(path):
    """Output pin functions of each cell, as Python expressions."""
    text = open(path).read()
    functions = {}
    for cell in re.finditer(r'cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        start = cell.end()
        end = text.find("\n  cell (", start)
        body = text[start:end if end > 0 else len(text)]
        pins = {}
        for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{4}\}', body, re.S):
            function = re.search(r'function\s*:\s*"([^"]*)"', pin.group(2))
            if function:
                expression = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                expression = re.sub(r"(\w|\))\s+(?=[\w(~])", r"\1 & ", expression)
                pins[pin.group(1)] = expression
        functions[cell.group(1)] = pins
    return functions


class Simulation:
    def __init__(self, instances, functions, words):
        self.instances = instances
        self.words = words
        self.values = {}
        self.driver = {}
        for name, (master, pins) in instances.items():
            if SEQUENTIAL.match(master) or master not in functions:
                continue
            for pin, expression in functions[master].items():
                if pin in pins:
                    variables = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
                    self.driver[pins[pin]] = (expression, [(variable, pins.get(variable)) for variable in variables])

    def set(self, net, value):
        self.values[net] = value

    def get(self, net, free):
        """Value of NET; free(net) gives the value of a net that no cell computes."""
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current == "1'b0":
                self.values[current] = np.zeros(self.words, np.uint64)
            elif current == "1'b1":
                self.values[current] = ~np.zeros(self.words, np.uint64)
            elif current not in self.driver:
                self.values[current] = free(current)
            else:
                expression, inputs = self.driver[current]
                missing = [input_net for _, input_net in inputs if input_net not in self.values]
                if missing:
                    stack.extend(missing)
                    continue
                value = eval(expression, {}, {variable: self.values[input_net]
                                              for variable, input_net in inputs})
                if not isinstance(value, np.ndarray):
                    value = np.full(self.words, np.uint64(0xFFFFFFFFFFFFFFFF) if value else np.uint64(0))
                self.values[current] = value
            stack.pop()
        return self.values[net]
