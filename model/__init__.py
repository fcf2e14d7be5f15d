"""Arbutus-RSU reference model."""
