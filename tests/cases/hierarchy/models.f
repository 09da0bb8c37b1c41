tests/cases/hierarchy/pad_model.v
