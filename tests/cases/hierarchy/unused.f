tests/cases/hierarchy/top.sv
tests/cases/hierarchy/stage.sv
tests/cases/hierarchy/spare.sv
