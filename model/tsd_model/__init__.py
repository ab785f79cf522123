"""Bit-exact model of the traffic-sign detection subsystem"""
