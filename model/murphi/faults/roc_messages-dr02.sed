# A recall ends once its tracker entries drain, with lines still present
s/^  recall_active & !tracker_in_region(recall_region) & presence_clear()$/  recall_active \& !tracker_in_region(recall_region)/
