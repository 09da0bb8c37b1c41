tests/cases/hierarchy/top.sv
tests/cases/hierarchy/stage.sv
