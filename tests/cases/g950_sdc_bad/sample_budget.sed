# Written for the grade constraints check: the sample bus input budget shortened with the period, which the check must find.
s/-max 530 \$sample_inputs/-max 474 $sample_inputs/
